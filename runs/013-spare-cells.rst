Spare cells
===========

Release 1.1 adds clusters of spare cells to the lane, the exchange and the
top (specification, Spare cells). This record gives the runs that decided the
grid, the outlines and the top's M5 straps. Every run here is at 4 threads
on the physical flow and at 3 to 5 jobs on sign-off.

Grid
----

The first grid rule took a cluster only where a grid point itself lay on a
row. In the lane it gave 10 or 14 clusters for the 12 asked, and at the top
(base revision) it put 12 of its 18 clusters in one line along the strip
above the south band and none in the lane channel or the sequencer's region.
The rule now moves each grid cell's cluster to the nearest row place within
half a pitch, so a point on a partition lands in the channel beside it:

.. list-table::
   :header-rows: 1

   * - Level
     - First rule
     - Rule of release 1.1
   * - lane
     - 5 x 4 at 13.3 um, 14 clusters
     - 4 x 3 at 17.1 um, 12 clusters
   * - exchange
     - 8 x 5 at 17.4 um, 24 clusters
     - 6 x 4 at 22.8 um, 24 clusters
   * - top, base
     - 12 x 5 at 27.6 um, 18 clusters, 12 of them south of the partitions
     - 7 x 3 at 43.6 um, 18 clusters in the south strip, between the lane
       rows, north of the lanes, west of the exchange and in the north-east
       region

Outlines
--------

With 14 clusters (17.1 um2) in release 1.0's lane the layout check read
52.01%, over the band's 52%. The routed repair swings with the placement:
one hold endpoint of the scan paths at 1.5 ps, under the flow's 2 ps margin
on routed wires, drew 157 hold buffers in one trial. The lane can grow only
in width, since the reduced revision leaves no room for a taller stack.

::

    layout: FAIL utilization 52.01%, 9630 instances of 2201.4 um2 over a core of 4232.6 um2
    layout: FAIL utilization 52.18%, 9863 instances of 2221.9 um2 over a core of 4257.8 um2   (8 sites wider)
    layout: ok   utilization 51.60%, 9753 instances of 2203.7 um2 over a core of 4270.4 um2   (12 sites wider, 12 clusters)

The lane is 74.304 um wide (4,493.9 um2, goal 4,500 um2). The lanes keep
their corners, so the channels between the lane columns and between lane YI
and the exchange are 9.9 um.

The exchange took 46.0% with its 24 clusters in release 1.0's outline, at the
band's top. Four rows more gave 45.10%, near the floor; two rows more give
45.52%. The exchange is 89.1 um tall (13,183 um2, goal 13,550 um2).

Slice pins
----------

The pin placer of the base floorplan follows the partitions' pins. With the
wider lane it moved 1,614 of the slice's 1,785 signal pins, for example
``apb_paddr[6]`` from x = 64.064 to 82.880 um on M7. The base floorplan now
reads every pin from release 1.0's pin list, which
``scripts/checks/release_pins.py extract`` wrote from the finished DEFs of a
fresh clone of release 1.0. ``make check-release-pins`` compares both
revisions' die and pins with the lists.

::

    pins: ok   die (0, 0, 326808, 153630) as listed
    pins: ok   1785 pins on their listed layer and box
    pins: PASS the layout keeps the listed die and pins

Top's IR drop
-------------

The first sign-off of the base slice with spares failed ir on VSS:

::

    FAIL  ir           1 of 2 items passed, 846 s
            fail drop/VSS: 2.5927 % (at most 2.5), 18.1 mV at clkbuf_leaf_39_clk (80.811, 149.04)

Release 1.0 dropped 1.99%, at the west strip. The worst cells are now the
clock buffers of the feedthrough's first stage at the north end of the lane
channel, which is 0.65 um narrower than in release 1.0. They sit 3 um of M1
and M2 rail (18 nm wide) from the nearest M5 strap pair, at 4.32 um pitch.
The top's M5 straps are now 2.16 um apart. Rerunning the sign-off's IR
script of that run on the new layout, with the run's instance powers, gave
1.04% on VSS. The sign-off runs below then passed ir.

SPEF
----

Up to release 1.0 each corner's views session extracted the layout again.
Extractions of the lane's routed layout with no Liberty, the SS Liberty and
the FF Liberty loaded gave three SPEF files that differ in 120 of about
78,600 lines, in the last digits of coupling values, and each repeated
exactly at 4 threads. The base slice's three files were equal. The views
step now extracts once, in the LEF session with the SS Liberty loaded, and
hands off one SPEF a level for every corner.

Sign-off
--------

Runs with ``--record`` on the layouts of commit 86a8754, four side by side:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup / hold (ps)
     - Cells
     - Utilization
     - IR drop
   * - lane
     - PASS
     - +94.3 / +6.2
     - 9,100
     - 51.6%
     - 0.14%
   * - exchange
     - PASS
     - +82.4 / +5.6
     - 18,172
     - 45.5%
     - 0.31%
   * - slice, base
     - PASS
     - +54.3 / +8.4
     - 16,110
     - 67.6%
     - 2.01%
   * - slice, reduced
     - PASS
     - +79.4 / +8.1
     - 14,456
     - 73.5%
     - 2.09%

The base revision's worst setup path is now ``scan_in[2]`` into lane XI's
scan input. The feedthrough inputs, which set release 1.0's +26.1 ps, are at
+77.8 ps in the base revision and +90.1 ps in the reduced one, both on
``ft_in[406]`` to ``ft_stage1_q[406]`` at SS in a session of the sign-off's
timing script with ``report_checks -from [get_ports ft_in*]``. The routed
repair now strings a rebuffer, two max-length buffers, a second rebuffer and a
port buffer along that input (232 ps from pin to register), where release 1.0
drove the wire across lane XQ on M6 without a buffer. Cell counts are
sign-off's placed cells, without taps and fill.
