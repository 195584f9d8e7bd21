Release 1.2
===========

Release 1.2 is commit 40ab731: release 1.1 with an a priori LLR of -16 read
as -15, made as a metal-only ECO of the lane in its spare cells
(specification, A priori LLR of -16; runs record "A priori LLR of -16 as a
metal ECO"). A fresh clone of it, with the locked limits beside it, ran
``make signoff RELEASE=1``. That rebuilt release 1.1 from its unchanged RTL
and scripts and signed it off, made the ECO on the rebuilt routed lane,
signed off the ECO's configurations, ran the project's checks and built both
releases' hand-off. Everything passed, in 72 minutes on 15 cores.

::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS exchange: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS slice-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS slice-reduced: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lane-eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS slice-eco-base: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS slice-eco-reduced: 31 passed; not applicable: antenna, rebuilt, faults
    checks: 24 passed, 0 failed

The ECO's start is release 1.1 itself. The rebuilt GDS of the lane, the
exchange and both slices equal release 1.1's hand-off checksums, and the
run's release 1.1 hand-off equals that release's in every view file:

::

    start: ok   build/lane/pnr/finish.gds equals the release's base/dmp_lane.gds
    start: ok   build/exchange/pnr/finish.gds equals the release's base/dmp_exchange.gds
    start: ok   build/slice-base/pnr/finish.gds equals the release's base/dmp_slice.gds
    start: ok   build/slice-reduced/pnr/finish.gds equals the release's reduced/dmp_slice.gds
    start: PASS 4 rebuilt files equal the release's

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - lane and exchange of release 1.1, synthesis to GDS and views
     - 23 s / 46 s
     - built
   * - sign-off of the lane / the exchange, beside the slice layouts, the
       patched sources, their synthesis and the lane ECO
     - 1,076 s / 1,190 s; 264 s
     - PASS / PASS; built
   * - sign-off of slice base / reduced / lane-eco, beside the slices' GDS
       and views with the patched lane and ``make eco-layers``
     - 1,326 s / 1,274 s / 1,553 s; 103 s
     - PASS / PASS / PASS; built
   * - sign-off of slice-eco base / reduced, beside ``make checks`` and the
       reduced revision's checks
     - 1,125 s / 1,108 s; 1,031 s
     - PASS / PASS; 24 of 24
   * - hand-off of both releases, beside flat timing with the patched lane
     - 198 s; 392 s
     - 83 and 84 files a revision; flat timing passes in both revisions

The ECO
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Slice, base
     - Slice, reduced
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets routed again
     - 132
     - 0
     - 0
   * - frozen items
     - 6 of 6
     - 25 of 25
     - 25 of 25
   * - spares used
     - 48 in 12 clusters (``spare_00`` to ``spare_11``: ``nand2_0``,
       ``inv_0``, ``nand2_1``, ``oa21``)
     - none
     - none

The clusters and their distances from each LLR are in the runs record "A
priori LLR of -16 as a metal ECO". ``make eco-layers`` found the patched
lane's GDS different from release 1.1's on V1, M2, V2, M3, V3, M4, V4 and
M5, and the same on every other layer. ``equiv`` against the patched lane's
synthesis and ``rtl`` against the patched RTL passed, and the lane without
the change (the ``change_taken_out`` fault) failed the bench.

Timing before and after
-----------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.1 setup / hold (ps)
     - Release 1.2 setup / hold (ps)
   * - lane
     - +94.3 / +6.2
     - +94.8 / +6.2
   * - exchange
     - +82.4 / +5.6
     - +82.4 / +5.6 (unchanged layout)
   * - slice, base
     - +54.3 / +8.4
     - +54.7 / +8.4
   * - slice, reduced
     - +79.4 / +8.1
     - +79.4 / +8.1
   * - flat, base
     - +47.8 / +6.6
     - +47.3 / +6.6
   * - flat, reduced
     - +75.2 / +6.6
     - +75.0 / +6.6

Setup is the worst at SS and hold the worst at FF, in the functional mode.
All are estimates. The patched paths keep +173.2 ps of setup at SS and
+42.1 ps of hold at FF. The base revision's feedthrough inputs, release
1.0's worst path, are unchanged by the ECO: the top's layout is release
1.1's, where the routed repair's buffers along them hold +77.8 ps (runs
record "Spare cells"). IR drop is 0.14% in the patched lane and 2.01% /
2.10% in the slices, power 20.4 mW a lane and 203.0 / 202.8 mW a slice.

Checksums
---------

From ``build/handoff-1.2/base/SHA256SUMS`` and
``build/handoff-1.2/reduced/SHA256SUMS`` of the run:

::

    5398894783e265eb73637fa147991b760fc2989663b7dda4ba6ade9279947285  dmp_lane.gds (both revisions)
    3eb8d906d23ab89f0a4183cb7c507c55f03249be7f157e1e69bf1414ef84af49  dmp_lane.v
    ebbde0a78a9acdcbb4ec89f98c10db042153699776f309e8fecf02b1a39a364a  lane.lef
    10f6d3d0e7d502840d76e555a00b9797c1f74c05723c3652c97e70265fecd0e3  lane.spef
    afdcbfb869f49cd67601039e38d061fc96b6ba81dd835ab8e9ce681272bcc0f4  lane_ss.lib
    582b95e21dad83ee7ad311d995c193eb60331c6d52e6e3acfe82f817f8428a51  dmp_slice.gds (base)
    d97c12e284cf2ef69199d3f516baa360bfc52a59f662fe3e336e1ad8baf11e85  dmp_slice.gds (reduced)
    29486251bc6f037206088e7f3ff28042333f3baaa8fce6ae3c25276b0473bc0c  slice_ss.lib (base)
    170315973a03ecc4e183cf5dc47fb5a755b50df8cb413c5d8aef9bbad9264c17  slice_ss.lib (reduced)

The exchange's files and the slice's netlist, LEF and SPEF are release 1.1's.
The patched lane's LEF holds the same lines as release 1.1's in another
order (the supply pins first), since the ECO session reads the layout from
its DEF. The working tree's own build gave the same patched lane GDS.

Not checked
-----------

The clock skew check across the partitions was not run again with the
patched lane, whose clock tree is release 1.1's (frozen ``clock_tree``);
release 1.1's figures stand. Sign-off's mutant draw put no mutant in the new
logic. DRC ran on sign-off's sample of windows.
