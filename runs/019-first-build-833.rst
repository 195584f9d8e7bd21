First whole build at 833 ps
===========================

This record is the first build of every level at the 1.2 GHz grade's period
and the first whole sign-off of all eight configurations on it. Synthesis,
placement repair, the clock tree and the repair on routed wires all aimed
at 833 ps (``BUILD_PERIOD_PS``), with the flow and constraints of commit
100da22 and no closure work. The runs were whole runs in the working tree,
without ``--record`` and without the release bars, four at a time at
``-j 4`` (61 minutes of wall time for all eight).

Flow
----

The flow's own timing after the finish stage, setup at SS and hold at FF on
its extraction:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup
     - Hold
     - Cells (with taps and fill)
     - Utilization
   * - lane
     - +32.0 ps
     - +6.5 ps
     - 9,823
     - 51.8%
   * - exchange
     - +6.6 ps
     - +9.4 ps
     - 21,328
     - 45.7%
   * - slice, base
     - -24.3 ps
     - +12.3 ps
     - 19,507
     - 67.5%
   * - slice, reduced
     - -9.9 ps
     - +12.5 ps
     - 19,450
     - 73.6%

Built at 833 ps, the lane closes its register-to-register paths: the
main line's layout, built at 941 ps, had timed at -25.2 ps at 833 ps (runs
record "Placement at 833 ps"). Synthesis and repair took it from 9,120 to
9,172 placed cells (sign-off's count) inside the utilization band.

Sign-off
--------

::

    SIGNOFF PASS lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS exchange: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL lane-1200 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL exchange-1200 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL slice-base (not signed off): 29 passed; failed: record; ...
    SIGNOFF FAIL slice-reduced (not signed off): 29 passed; failed: record; ...
    SIGNOFF FAIL slice-1200-base (not signed off): 27 passed; failed: slack, levels, record; ...
    SIGNOFF FAIL slice-1200-reduced (not signed off): 28 passed; failed: levels, record; ...

Every failing item of the 1200 configurations, by check and class:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Check
     - Class
     - Figure
   * - ``slice-1200-base``
     - slack
     - feedthrough in
     - setup ``func`` SS -15.8 ps, ``ft_in[237]`` to ``ft_stage1_q[237]``,
       1 of 4,499 endpoints
   * - ``slice-1200-base``, ``slice-1200-reduced``
     - levels
     - (partitions' runs)
     - ``lane-1200`` and ``exchange-1200`` report FAIL, for their record
       check alone
   * - all four
     - record
     - (figures)
     - ``runs/signoff.csv`` has no row for a 1200 configuration yet

The 941 ps slice runs failed record alone: the base's setup slack moved
from +90.9 to +38.2 ps, outside 2% of the period. Everything else passed at
both grades, IR drop and the port registers' clock arrivals included.

.. list-table::
   :header-rows: 1

   * - Figure (est.)
     - lane
     - exchange
     - slice base
     - slice reduced
   * - setup at 941 ps
     - +106.4 ps
     - +67.8 ps
     - +38.2 ps
     - +66.4 ps
   * - setup at 833 ps
     - +37.6 ps
     - +27.7 ps
     - -15.8 ps
     - +5.7 ps
   * - hold (both grades)
     - +6.3 ps
     - +9.7 ps
     - +11.8 ps
     - +11.3 ps
   * - IR drop at 941 / 833 ps
     - 0.24 / 0.27%
     - 0.31 / 0.35%
     - 2.03 / 2.28%
     - 2.11 / 2.37%
   * - power at 941 / 833 ps
     - 20.4 / 22.9 mW
     - 105.4 / 118.9 mW
     - 203.3 / 228.8 mW
     - 203.3 / 228.8 mW
   * - port registers' clock spread at SS (41.65 ps allowed at 833)
     - 2.9 ps
     - 9.8 ps
     - 18.9 ps
     - 34.3 ps

The slice's IR drop at 833 ps peaked at 16.6 mV (2.37%) on VSS in the
reduced revision and 16.0 mV (2.28%) in the base, both at the north-west
corner, in the 5 um strip west of lane XI. The map in 20 by 10 um cells (VSS,
reduced) showed the drop highest in that strip (11.7 to 16.6 mV) and in the
channel between the lane columns (7.4 to 14.3 mV), and under 8 mV east of
the lanes. The nearest ground bumps stand at x = 43 and 83 um, so the
strip's ground current crosses 40 um of M8, whose straps stood 20 um apart
for each net.

Flat timing
-----------

``make check-flat-timing`` on these runs, both revisions, setup at SS and
hold at FF:

.. list-table::
   :header-rows: 1

   * - Revision and period
     - ``func`` setup
     - ``func`` hold
     - ``shift`` setup
     - ``shift`` hold
   * - base, 941 ps
     - +38.3 ps
     - +8.2 ps
     - +801.4 ps
     - +10.4 ps
   * - base, 833 ps
     - -15.7 ps
     - +8.2 ps
     - +693.4 ps
     - +10.4 ps
   * - reduced, 941 ps
     - +62.0 ps
     - +8.2 ps
     - +788.1 ps
     - +10.4 ps
   * - reduced, 833 ps
     - -0.3 ps
     - +8.2 ps
     - +680.1 ps
     - +10.4 ps

The base's flat miss is sign-off's path. The reduced revision's runs from
``dec_apr_valid`` through a hold buffer at the top and two at the
exchange's input into ``u_deinterleave.receive_beat[4]``; flat timing
counts the budget from the mean arrival over all registers, the partitions'
included (345.6 ps), where the exchange's register sees the clock at 300.1
ps.

Causes
------

- Base, ``ft_in[237]``: the repair on routed wires added two slew buffers
  (``load_slew9895``, a BUFx2 driving 25.5 fF across lane XI, and
  ``load_slew9896``) behind five hold buffers from earlier stages. They were
  timed on estimates, and the final extraction read -24.3 ps where the
  repair had found no setup miss. Hold on that path kept +123 ps at FF, so
  the hold buffers were no longer needed once the slew buffers stood.
- Reduced, ``ft_stage2_q`` to ``ft_out``: the second feedthrough stage was
  fenced to the whole north-east region, 150 um wide, and a register at its
  west side drove its pin through seven buffers (370 ps). The launching
  register saw the clock 37 ps after the mean.

Fixes for the next build (commit 22ed1a5 and the grid change of the
closure record): a second round of repair on the new extraction where the
first leaves a miss; the second stage in a strip 18.6 um wide beside the
``ft_out`` pins; M8 at half the mesh pitch.

The class report of runs record "Placement at 833 ps" read the constraints
before the routed extraction at the finish stage, so its columns "Routed,
941" and "Routed, at 833" counted port budgets from a mean clock arrival of
unextracted wires. The report now reads them again on the extraction; the
placed columns were unaffected.
