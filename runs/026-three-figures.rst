Three figures of release 2.1 traced
===================================

Three figures moved between release 2.0 and release 2.1 without a traced
cause: the base slice's worst setup slack at 833 ps, the reduced revision's
IR drop, and the lane's count of clock buffers. Each was traced on the
databases and sign-off runs of both releases (release 2.0 from a fresh clone
of d174e0b, release 2.1 from the working tree and a fresh clone of
74c2098). One cause was the flow's and is fixed. The figures on the layouts
of release 3.0 are in runs record "Store parity derivative".

Slice setup slack at 833 ps
---------------------------

The worst setup path of the base slice at 833 ps is of the same class in
both releases, a feedthrough input into the first stage, and its slack rose
from +7.7 to +33.1 ps.

.. list-table::
   :header-rows: 1

   * - Sign-off of ``slice-1200-base``
     - Release 2.0
     - Release 2.1
   * - Worst setup path at SS
     - ``ft_in[405]`` to ``ft_stage1_q[405]/D``, +7.7 ps
     - ``ft_in[4]`` to ``ft_stage1_q[4]/D``, +33.1 ps
   * - Reference pin of the input budget
     - ``ft_stage2_q[208]/CLK``, 367.2 ps
     - ``u_tables.scale0[8]/CLK``, 351.6 ps
   * - Capture clock latency
     - 313.2 ps
     - 331.2 ps
   * - Port to D
     - 295.5 ps
     - 313.2 ps, with three hold buffers (76 ps)
   * - Worst hold path at FF
     - ``u_sequencer.u_write_delay.data_q[3][0]`` to ``data_q[4][8]/SI``,
       +11.8 ps
     - ``ft_stage1_q[416]`` to ``ft_stage1_q[396]/SI``, +8.2 ps

An input budget counts from the register nearest the top's mean clock
arrival (specification, Port budgets). The top's tree was built again
against the partitions' new timing views: the lane's mean internal latency
fell from 154.9 to 140.3 ps with its macro clock gates, and the exchange's
rose from 194.8 to 202.9 ps. The tree step logged the top's mean arrival
falling from 366.4 to 352.6 ps. The reference register moved 15.6 ps earlier
and the capture leaf 18.0 ps later, 33.6 ps in all, of which the longer data
path took 17.7 ps back and the setup time gave 9.5 ps, so the path gained
25.4 ps. This is how the budgets are meant to move with the tree, and no
fix is needed.

Reduced revision IR drop
------------------------

The worst drop of the reduced revision at 833 ps rose from 1.86% to 2.06%
although the power fell. Its worst point lies under 101 slew buffers (BUFx2
to BUFx4) in a patch of 5 x 2 um at x = 318 to 323 um, y = 107.5 to 109.5
um. Release 2.0 has none there, and its worst point was a different cluster
(port and hold buffers on the exchange's inputs at x = 323, y = 34 um).

Every one of those buffers sits on an ``ft_out`` net. The slew repair on
extracted wires placed them, after the hold repair on global routes had put
499 hold buffers on those nets (518 at the finish, against 51 in release
2.0). That repair logged 1,613 buffers for 38 failing ends: by default it
also pads ends that already meet the margin, and on global routes the
``ft_out`` ends had at least 6.0 ps of hold (median 19.4 ps) in release
2.1, against 31.4 ps (median 54.3 ps) in release 2.0, so they fell into the
padded band. Their budget had moved with the output reference pin, from
``ft_stage2_q[38]``, which shares the feedthrough's tree and gave 26.9 ps of
clock reconvergence pessimism removal, to ``u_status_cdc.held_q[30]``,
which gives 2.6 ps.

The cause is the flow's, and the fix is that the slice's hold repair on
global routes pads only the ends that miss the margin (commits 888907d and
a161d42). Rebuilt on release 2.1's partitions, with ``--only slack,ir`` of
sign-off on each revision:

.. list-table::
   :header-rows: 1

   * - At 833 ps
     - Reduced, before
     - Reduced, after
     - Base, before
     - Base, after
   * - VDD drop
     - 2.06%
     - 1.79%
     - 1.77%
     - 1.66%
   * - Cells at the finish
     - 20,570
     - 19,904
     - 21,067
     - 20,135
   * - Worst setup at SS
     - +51.1 ps
     - +27.6 ps
     - +33.1 ps
     - +50.1 ps
   * - Worst hold at FF
     - +10.5 ps
     - +9.4 ps
     - +8.2 ps
     - +5.1 ps

A smaller cluster remains (76 slew buffers near x = 319.5, y = 111 um), since
the repair on extracted wires keeps a hold margin of 12 ps and still pads
333 ``ft_out`` ends. The choice of one reference pin for a port budget, and
the pessimism removal that comes with it, is left as it is.

Clock buffers of the lane
-------------------------

The tree builder made 142 clock buffers in the lane of release 2.1, against
112 in release 2.0 (541 against 435 in the exchange). Both releases give it
the same 2,041 sinks: 250 ungated registers and eight stage gates on
``clk``, and 1,791 registers behind the stage gates. No sink is counted
twice, no net is split, and both macro gates' clock pins are off the net
while the tree is built. Runs of the lane's tree step alone:

.. list-table::
   :header-rows: 1

   * - Tree step of the lane
     - Clock buffers
   * - release 2.1's flow on release 2.1's placement
     - 142
   * - the same, macro gates moved beside their macros or deleted
     - 142
   * - the same, SRAM clock pins taken off
     - 144
   * - release 2.1's flow on release 2.0's placement
     - 112
   * - release 2.1's placement with the registers at release 2.0's places
     - 127

The count follows the placement and not the flow. In release 2.0 the leaves
overshot the builder's slew aim of 32.6 ps (39.5 ps in the lane) with
clusters of 24 sinks on BUFx8. On release 2.1's placement the builder meets
the aim (32.4 ps) with clusters of about ten sinks on BUFx4 on the ungated
branch, 41 buffers there against 26. What in the placement drives the
builder's clustering was not traced further. No fix is made in the flow.
