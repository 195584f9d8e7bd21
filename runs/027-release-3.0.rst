Release 3.0
===========

Release 3.0 is the store parity derivative (runs record "Store parity
derivative"). The run below is a fresh clone of one commit with the lock of
release 3.0 beside it, a ``build`` link to an empty folder under
/var/cache, and ``make signoff RELEASE=1``.

Release run, 0615f6a
--------------------

A fresh clone of 0615f6a ran ``make signoff RELEASE=1`` from 21:55 UTC. The
layouts, the partition runs, the lanes' stand-ins and the checks ran to
their end. The slices' four runs and the hand-off had not ended when the
session closed, about 65 minutes after the slice runs started, so the slices'
release verdicts and the hand-off's checksums are not on record. Step times
from the run's ``times.txt``:

::

    signoff: lane-layout ended with exit 0 after 34 s
    signoff: exchange-layout ended with exit 0 after 59 s
    signoff: slice-layouts ended with exit 0 after 1563 s
    signoff: stand-in-lane ended with exit 0 after 1885 s
    signoff: signoff-lane-1200 ended with exit 2 after 5744 s
    signoff: signoff-exchange-1200 ended with exit 0 after 5930 s
    signoff: signoff-exchange ended with exit 0 after 6006 s
    signoff: signoff-lane ended with exit 2 after 6696 s
    signoff: stand-in-slice ended with exit 1 after 1305 s
    signoff: checks ended with exit 0 after 2383 s

    SIGNOFF PASS exchange: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS exchange-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL lane (not signed off): 27 passed; failed: power, ir, record; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF FAIL lane-1200 (not signed off): 25 passed; failed: power, ir, goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

The machine was shared with other runs during the first hour, and the
partition runs took three times release 2.1's (1,816 to 1,945 s), most of
it in the bench's compilation and the gate-level runs. Every GDS and netlist
of the clone equals the working tree's (lane ``finish.gds`` 0b2f5533...,
exchange 2f5691d8..., slice base 744de3fa..., reduced 81b62586...).

The exchange passed at both grades with the release bars. The lanes failed
on the items that the locked limits make impossible to judge, and on
nothing else (see The lanes' power below).

.. list-table::
   :header-rows: 1

   * - Run
     - Failed items
     - Cause
   * - ``lane``
     - power, ir, record
     - The power check stops on the locked macro power of
       ``fakeram7_256x32``, which the lane does not hold. IR needs the
       power, and the record check finds the recorded ``power_mw`` not
       measured.
   * - ``lane-1200``
     - power, ir, goals (``power_mw``), record
     - As ``lane``, and the power goal has no figure.

Every other check of the lanes' runs passed, among them bench, coverage
(lines 96.6%, branches 93.1%), mutants (30 of 30, 20 of 20), gatesim,
equiv, rtl, structure, crossings, placement, macros, grid, routing, drc,
lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained and
exceptions. Each failed item stands in ``signoff/pending`` with its reason.

``make checks`` passed 25 of 25, and the reduced revision's layout, scan,
clock skew and flat timing checks and both floorplan checks passed:

::

    checks: 25 passed, 0 failed
    timing: PASS flat timing of base, setup and hold in both modes at SS and FF at 941 833 ps
    timing: PASS flat timing of reduced, setup and hold in both modes at SS and FF at 941 833 ps
    skew: PASS clock skew of reduced, group means within 25 ps at SS FF at 941 833 ps
    latency: PASS 2 cases of latency
    vt: ok   all levels (4 x lane, 1 x exchange, 1 x slice): SLVT 3.3% of 71127 cells (limit 35%)
    identity: ok   dmp_lane base and reduced: 47 layers, 4208548 and 4208548 shapes, of them 347337 and 347337 texts, no difference
    sim: frames_wrap passed

The lanes' power
----------------

The locked limits of ``lane`` and ``lane-1200`` give ``macro_mw =
{ fakeram7_256x32 = 4.0, fakeram7_256x34 = 4.25 }`` (4.52 and 4.81 mW at
833 ps). Sign-off's power check refuses a macro power for a macro that the
layout does not hold:

::

    ERROR power        0 of 1 items passed, 4193 s
            error run: power.macro_mw: fakeram7_256x32 must be a macro of the layout, with a power above zero

Three ways were tried. The configuration as it stands stops as above. A
``[[macro]]`` entry for ``fakeram7_256x32`` in the lane's own configuration,
with its LEF and Liberty (a run of ``--only power`` in a scratch clone),
stopped with the same message, since the layout still holds no such macro.
The third is the stand-in: the configurations ``lane-store`` and
``lane-1200-store`` include a copy of the locked limits without that one
entry and run sign-off's own placement, power, IR and goals checks on the
same layout. Only the third gives a figure, and it is not a run of the
locked configuration, so the items stay open. The lane cannot hold a
256x32 macro without a change to the design, and the locked file is not
edited.

.. list-table::
   :header-rows: 1

   * - Stand-in run (release clone)
     - Power at the workload
     - Worst static drop
     - Goals
   * - ``lane-store`` (941 ps)
     - 17.336 mW
     - 0.19% (1.33 mV), of 0.5%
     - die area passed
   * - ``lane-1200-store`` (833 ps)
     - 19.391 mW, of at most 20.4
     - 0.21% (1.49 mV), of 0.5%
     - die area and power passed

The slices
----------

The slices' four release runs started at 23:48 UTC and had not ended
when the session closed. The checks that had ended in them passed (lock,
size, structure, design, crossings, placement, grid, lvs, equiv and rtl in
``slice-base``, and the same set or a part of it in the other three). The
working tree's runs of the same layouts (the same GDS), made with
``--record`` and without the function checks, gave:

::

    SIGNOFF FAIL slice-1200-base (not signed off): 14 passed; failed: levels, goals; not applicable: record

Their levels item fails because no run of the lane's own has passed, and
their goals item because the throughput figure needs the bench, which
those runs left out. Every other check that they ran passed (size,
placement, routing, power, ir, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions). Their own power figure leaves
out every partition whose own run had not passed (19.6 mW at 833 ps for
the base slice), so the slices' power and IR items in a whole run rest on
the partitions' runs and are judged by the stand-ins:

.. list-table::
   :header-rows: 1

   * - Stand-in run (release clone)
     - Power at the workload
     - Worst static drop
   * - ``slice-store-base`` (941 ps)
     - 171.64 mW
     - 1.47% (10.3 mV), of 2.5%
   * - ``slice-store-reduced`` (941 ps)
     - 171.69 mW
     - 1.58% (11.0 mV)
   * - ``slice-1200-store-base`` (833 ps)
     - 192.39 mW, of at most 204.1
     - 1.66% (11.6 mV)
   * - ``slice-1200-store-reduced`` (833 ps)
     - 192.44 mW, of at most 204.1
     - 1.78% (12.4 mV), against 2.06% in release 2.1

The make step ran ``slice-store-base`` and stopped its chain there, since
that run's goals item for throughput has no figure without the bench; the
other three were run by hand in the clone, on the same commit and build,
and the step now runs every stand-in whatever the one before gave. Each
stand-in's goals item fails on the same throughput figure and passes on
die area, and at 833 ps on power.

Worst paths
-----------

The worst setup path at SS and the worst hold path at FF of every level in
the release run's sign-off reports (mode ``func``):

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup at SS
     - Worst hold at FF
   * - ``lane`` (941 ps)
     - ``tbl_store1[0]`` to ``store_table[1][0]``, +98.0 ps
     - ``scale[2]`` to ``scale[1]``, +8.5 ps
   * - ``lane-1200`` (833 ps)
     - ``scale[3]`` to ``g_engine[2].u_engine.scaled[7]``, +45.1 ps
     - ``scale[2]`` to ``scale[1]``, +8.5 ps
   * - ``exchange`` (941 ps)
     - ``core_rst`` to ``dec_ext_frame[1]``, +75.3 ps
     - ``core_rst`` to ``rst``, +6.1 ps
   * - ``exchange-1200`` (833 ps)
     - ``core_rst`` to ``dec_ext_frame[1]``, +50.5 ps
     - ``core_rst`` to ``rst``, +6.1 ps
   * - ``slice-base`` (941 ps), working tree
     - ``eq_data[119]`` to ``u_lane_yq``, +77.1 ps
     - ``ft_in[147]`` to ``ft_stage1_q[147]``, +9.0 ps
   * - ``slice-reduced`` (941 ps), working tree
     - ``eq_data[121]`` to ``u_lane_yq``, +79.8 ps
     - ``ft_stage1_q[56]`` to ``ft_stage1_q[317]``, +10.3 ps
   * - ``slice-1200-base`` (833 ps), working tree
     - ``u_exchange`` to ``u_sequencer.eq_ready_q``, +9.2 ps
     - ``ft_in[147]`` to ``ft_stage1_q[147]``, +9.0 ps
   * - ``slice-1200-reduced`` (833 ps), working tree
     - ``u_exchange`` to ``u_sequencer.eq_ready_q``, +6.8 ps
     - ``ft_stage1_q[56]`` to ``ft_stage1_q[317]``, +10.3 ps

The slice's worst setup path at 833 ps moved from the feedthrough input
(+33.1 ps in release 2.1) to the exchange's output into the sequencer's
``eq_ready`` register, which crosses the east lane column; the flat timing
check reads +13.6 / +10.7 ps there.

Mutants
-------

The partitions' runs met their mutant bars: the lane caught 30 of 30 and
20 of 20 in control logic at both grades, and the exchange 28 of 30 and 20
of 20. The exchange's two survivors are release 2.1's, and no stimulus at
the ports can show them:

.. list-table::
   :header-rows: 1

   * - Run
     - Mutant
     - Why the bench cannot see it
   * - exchange
     - the clock of ``u_interleave.gen_bank[0].u_bank.u_write_gate``
       inverted
     - The bank then writes at the falling edge, half a cycle later, the
       same word and address that its registers hold for the whole cycle,
       and no read of a word falls between its write and the next rising
       edge.
   * - exchange
     - ``unsent[half] <= START_UNSENT_LIMIT`` stuck at 1 in the slot start
       rule
     - The 15-beat term never binds in this read-out (release 1.0).

The bench was written again for the derivative, from the specification,
and the two survivors of release 2.1 in the lane and the slice (a stage
gate's test enable at 0, and a store SRAM gate's enable at 1) were looked
at again. Neither can be shown at the ports: the first acts only in scan
or test mode, on stage registers that hold no issued beat, and the second
clocks the SRAM at every edge, which the SRAM model answers by holding its
output and contents without ``ce_in``, so only power changes.

Hand-made mutants of the new logic, each in a scratch copy of the RTL and
run on the bench: 15 of 17 failed it, among them an erased half that keeps
its energy term or its channel value (D1), ``store_error`` taken from the
stage-3 gated clock or without its valid or pass term (D2), ``ERASE``
ignored or taken from the other set, ``INVERT`` read beat by beat, sent
without a commit or never cleared (D3, D6, D7), and counts that wrap. The
two that pass it are the top's register of the lanes' error pulses without
its reset, which follows a pulse that is low through any core reset, and a
core reset that leaves a taken ``INVERT``, which the core overwrites with
the set that it loads before any frame uses it.


Hand-off
--------

The hand-off step had not run when the session closed, so no checksum of
release 3.0's hand-off is on record. The step now also copies the
stand-ins' reports and ``signoff/pending`` into each folder's
``reports/``.
