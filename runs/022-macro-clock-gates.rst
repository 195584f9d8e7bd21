Macro clock gates
=================

Release 2.0 drew 22.89 mW a lane, 118.94 mW in the exchange and 229.7 /
229.8 mW a slice (base / reduced) at 833 ps, against goals of 20.4, 105.4 and
204.1 mW. This record finds where that power goes, puts a clock gate in
front of every macro clock pin, and gives the power, timing and hold at the
macro pins before and after.

Where the power goes
--------------------

``make power`` (commit 769aac5) runs the bench's sustained workload on a
level's finished netlist, reads the activity of the level's instance into
the router's power analysis with the level's own extraction at TT, and
sorts every cell into a group. It ran on a fresh build of release 2.0
(d174e0b), with the RTL around each netlist taken from that commit, at both
grades. Every pin of every level was annotated from the workload.

.. list-table:: Release 2.0 at 833 ps, mW
   :header-rows: 1

   * - Group
     - Lane
     - Exchange
     - Top's own, base
   * - macros, the kit's views
     - 6.726
     - 53.478
     -
   * - of it on the clock pins
     - 6.459
     - 51.669
     -
   * - macros, the locked figure
     - 9.040
     - 54.240
     -
   * - registers
     - 3.871 (2,041)
     - 5.100 (5,818)
     - 3.303 (1,634)
   * - combinational
     - 2.024
     - 4.223
     - 14.735
   * - clock tree
     - 1.237
     - 1.945
     - 1.547
   * - clock gates
     - 0.075 (8)
     - 0.058 (18)
     - 0.003 (2)
   * - total
     - 22.973
     - 119.044
     - 19.589

.. list-table:: Totals of the flow's report against sign-off's, release 2.0, mW
   :header-rows: 1

   * - Level
     - 833 ps, flow / sign-off
     - 941 ps, flow / sign-off
   * - lane
     - 22.973 / 22.886
     - 20.457 / 20.403
   * - exchange
     - 119.044 / 118.938
     - 105.646 / 105.448
   * - slice, base
     - 230.525 / 229.699
     - 204.885 / 204.102
   * - slice, reduced
     - 230.628 / 229.849
     - 204.977 / 204.230

Internal power agrees within 0.5% in every group, and the flow's switching
power is 2 to 6% higher. Since the activity is the same, the difference lies
in the wire capacitance of the two extractions. The top's own cells read 1.7
to 2.2% high for that reason, and the flow's slice total leaves out 0.37 mW
on the top's nets that the partitions drive, as sign-off's does.

In the lane and the exchange 87% and 90% of the power is the macros',
and almost all of the kit's part of it lies on the clock pins, a fixed
energy per edge. In the workload the store SRAMs of lane XI are enabled in
36.0% (``u_sram_hi``) and 37.9% (``u_sram_lo``) of the edges, each
de-interleaver bank reads and writes in 35.4%, and each interleaver bank in
73.9%, so a gate on each macro clock takes away about two thirds of the
lane's clock-pin energy and 45% of the exchange's.

The gates and the tree step
---------------------------

The RTL puts a gate in front of every macro clock pin, behind the wrapper
``dmp_macro_clock_gate`` (commit cce49c4): one per store SRAM on its
``ce_in``, one on each bank's ``rclk`` on ``ren_in`` and one on its ``wclk``
on ``wen_in``, each opened by the test enable. The gate is an ICGx4DC, which
synthesis keeps as placed (commit 44b7ddf).

The tree step used to take every macro clock pin off its net and hang it on
a copy of the nearest leaf buffer, fed where that leaf is fed, which would
have left a gate with no load. It now takes the gate's clock pin off
instead, and leaves the net from the gate to the macro alone (commit
7503d51). A first build fed the gate where the leaf copy had been fed, on
the input of the nearest leaf buffer. That flow was not committed; it
differs from 7503d51 only in the net that the gate's clock pin joins. In
the exchange the gated clocks then arrived 0.7 to 13.7 ps later at FF than
release 2.0's copies, because the gate is slower than a leaf buffer, and
the worst hold into the macro pins fell from +15.2 to +7.9 ps on the flow's
extraction (review row P4). The committed flow feeds the gate from the input
of the nearest buffer above a leaf, one level higher. The lane's tree step
then logs:

::

    tree: 2 macro gate clock pins taken off the clock net
    tree: u_store.u_sram_hi/clk gated by u_store.u_hi_gate.u_icg, fed beside clkbuf_3_4__f_clk, 42.7 um away
    tree: u_store.u_sram_lo/clk gated by u_store.u_lo_gate.u_icg, fed beside clkbuf_3_0__f_clk, 4.1 um away
    macro gates: each of 2 macro clock pins is driven by its own gate

``check-macro-gates-bad`` hangs the low SRAM's clock pin of the placed lane
on a buffer from ``clk`` and runs the flow's stop on it, which fails as it
must:

::

    macro gates: FAIL u_store.u_sram_lo/clk is not driven by a gate of its own
    check-macro-gates-bad: the bad input failed, as it must

Timing at the macro pins
------------------------

``make macro-pins-LEVEL`` times every macro pin on the level's finished
database and extraction at 833 ps, at SS and at FF, in ``func``. The same
report ran on release 2.0's layouts. Both are the flow's timing, without
sign-off's 5% OCV.

.. list-table:: Macro pins at 833 ps, release 2.0 against 2.1
   :header-rows: 1

   * - Figure
     - Lane, 2.0
     - Lane, 2.1
     - Exchange, 2.0
     - Exchange, 2.1
   * - macro clock arrival at FF
     - 89.9 to 94.5 ps
     - 75.4 to 82.8 ps
     - 112.7 to 124.6 ps
     - 104.5 to 112.2 ps
   * - change at FF, macro by macro
     -
     - -14.5 to -11.7 ps
     -
     - -19.8 to -0.5 ps
   * - macro clock arrival at SS
     - 175.3 to 185.0 ps
     - 157.0 to 173.1 ps
     - 230.2 to 250.0 ps
     - 212.0 to 233.9 ps
   * - worst hold into a macro pin at FF
     - +12.6 ps
     - +17.2 ps
     - +15.2 ps
     - +11.7 ps
   * - macro input pins under 40 ps of hold at FF
     - 80 of 84
     - 77 of 84
     - 524 of 1,152
     - 575 of 1,152
   * - worst setup into a macro pin at SS
     - +445.6 ps
     - +495.4 ps
     - +286.3 ps
     - +302.0 ps
   * - worst read path out of a macro at SS
     - +444.3 ps
     - +445.3 ps
     - +273.5 ps
     - +303.2 ps
   * - gate enables, worst setup at SS / hold at FF
     -
     - +482.6 / +79.8 ps
     -
     - +342.0 / +77.3 ps

Each bank has 144 input pins besides its clocks. Every gated macro clock
arrives earlier at FF than in release 2.0. The exchange's worst hold into a
macro pin is 3.5 ps lower all the same, because the flow's hold repair pads
each path up to its own margin and not beyond, and the register tree beside
the macros is a new one. It stays above the flow's margin, and sign-off's
hold check of both exchange configurations passes with +6.1 ps over the
whole exchange. The utilization came out at 51.7% in the lane and 45.3% in
the exchange, inside their bands.

Power after the gates
---------------------

.. list-table:: Release 2.1 at 833 ps, the flow's report, mW
   :header-rows: 1

   * - Group
     - Lane
     - Exchange
     - Top's own, base
   * - macros, the kit's views
     - 2.651
     - 29.993
     -
   * - of it on the clock pins
     - 2.384
     - 28.195
     -
   * - macros, the locked figure
     - 9.040
     - 54.240
     -
   * - registers
     - 3.868 (2,041)
     - 5.106 (5,818)
     - 3.323 (1,634)
   * - combinational
     - 1.993
     - 3.752
     - 14.988
   * - clock tree
     - 1.356
     - 2.022
     - 1.418
   * - clock gates
     - 0.096 (10)
     - 0.218 (34)
     - 0.003 (2)
   * - total
     - 19.005
     - 95.332
     - 19.733

The slice comes to 191.085 mW (base) and 191.271 mW (reduced) in the flow's
report at 833 ps, and to 170.584 and 170.751 mW at 941 ps. The gates saved
3.97 mW a lane and 23.71 mW in the exchange. They cost 0.02 and 0.16 mW of
their own.

The tree builder made 142 clock buffers in the lane where it made 112 in
release 2.0, for the same 2,041 sinks, with smaller clusters and 6 ps less
latency, and 541 in the exchange against 451. That costs 0.12 and 0.08 mW.
The cause was not traced further. The top's own cells drew 0.14 mW more, on
a new layout of the top built against the new partition views (21,067
cells at its finish against 20,286).

Whole sign-off runs
-------------------

All eight configurations ran whole in the working tree on these layouts,
with ``--record``, four at a time at ``-j 3``. The first runs of
``lane-1200`` and ``exchange-1200`` failed only at goals, because the
pending rows of their power goals were still listed once the goals were
met:

::

    fail pending/power_mw: nothing fails under the pending row lane-1200:goals:power_mw: remove the row
    SIGNOFF FAIL lane-1200 (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rows were removed (commit daa3cc0) and both ran again, then the four
slice configurations:

::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS exchange: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lane-1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS exchange-1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS slice-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS slice-reduced: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS slice-1200-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS slice-1200-reduced: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Sign-off figures, release 2.0 against 2.1
   :header-rows: 1

   * - Figure
     - Lane
     - Exchange
     - Slice, base
     - Slice, reduced
   * - power at 833 ps (goal)
     - 22.89 / 18.92 mW (20.4)
     - 118.94 / 95.27 mW (105.4)
     - 229.70 / 190.27 mW (204.1)
     - 229.85 / 190.53 mW (204.1)
   * - power at 941 ps
     - 20.40 / 16.93 mW
     - 105.45 / 84.95 mW
     - 204.10 / 169.82 mW
     - 204.23 / 170.05 mW
   * - worst setup at SS, 833 ps
     - +37.6 / +50.9 ps
     - +27.7 / +50.5 ps
     - +7.7 / +33.1 ps
     - +11.8 / +51.1 ps
   * - worst setup at SS, 941 ps
     - +106.4 / +114.1 ps
     - +67.8 / +75.3 ps
     - +61.7 / +87.1 ps
     - +76.7 / +110.3 ps
   * - worst hold at FF
     - +6.3 / +5.9 ps
     - +9.7 / +6.1 ps
     - +11.8 / +8.2 ps
     - +11.6 / +10.5 ps
   * - IR drop at 833 ps
     - 0.27% / 0.16%
     - 0.35% / 0.31%
     - 1.96% / 1.77%
     - 1.86% / 2.06%
   * - port skew of ``clk``
     - 2.9 / 6.6 ps
     - 9.8 / 25.5 ps
     - 30.8 / 32.4 ps
     - 26.9 / 26.7 ps

The setup slacks at the top rose at 833 ps, on the new top layouts. The
reduced revision's IR drop rose from 1.86% to 2.06% of its 2.5% at less
power; its worst point moved from the south-east corner (x = 323 um, y = 34
um) to a cluster of slew buffers on the east edge (x = 320 um, y = 108 um).
That was read off sign-off's voltage map and not traced further.

``make checks`` passed 24 of 24, with flat timing, clock skew and latency
at both periods, and the reduced revision's layout, scan, clock skew and
flat timing checks and both floorplan checks passed:

::

    timing: PASS flat timing of base, setup and hold in both modes at SS and FF at 941 833 ps
    skew: PASS clock skew of base, group means within 25 ps at SS FF at 941 833 ps
    latency: PASS 3968 beats written 13 to 13 cycles after their handshake (limit 15)
    checks: 24 passed, 0 failed

Not checked: power at SS or FF, since sign-off judges power at TT only; the
gates' effect on the other three lanes, which the flow's report and
sign-off both take as equal to lane XI's.
