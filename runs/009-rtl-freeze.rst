RTL freeze
==========

The RTL is frozen at commit 67bc646 ("Drop the test-mode bypass of the core
reset synchronizer"), the last commit that changed ``rtl/``. Every level of
the base revision was then routed to GDS and signed off from it (runs records
"Reset bypass removed, lane signed off" and "IR drop and partition clocks").
From here on, an RTL change needs a reason from a report, a review finding or
a failing test.

The RTL changes after its first synthesis, each with its reason:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 45c3eb3
     - metric width 12
     - the width whose lane comes nearest the planned cell count (runs
       record "Trial synthesis and metric width")
   * - a4b4805
     - ``presetn`` synchronous to ``pclk``
     - with a synchronizer, an APB access in the first ``pclk`` cycle after
       the reset was lost (testbench run ``apb_reset``)
   * - 5e09bfd
     - the sequencer's last-beat flag and feedback candidate registered
     - the sequencer's paths missed at placement (runs record "Sequencer
       paths from the equalizer pins")
   * - 67bc646
     - the core reset synchronizer loses its test-mode bypass
     - sign-off's crossings check took the port gate register for a
       synchronizer's first stage (runs record "First routed pass of every
       level")

The base outline is derived from the measured areas at the specification's
utilizations in the specification's "Floorplan of the base revision". The
die is 337.824 x 153.63 um, the lane 76.896 x 60.48 um and the exchange
152.928 x 88.56 um.
