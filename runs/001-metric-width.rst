Trial synthesis and metric width
================================

The first synthesis of the lane set ``METRIC_WIDTH``. The specification
accepts 9 to 12 bits and asks for the width whose lane comes nearest the
planned 21,000 cells. The lane was synthesized alone at 941 ps with the SS
LVT and SLVT libraries, the two ``fakeram7_256x32`` views and trial
constraints (28 ps setup uncertainty, 5% derates, port delays of 200 to
500 ps), at commit c7528ad with the lane RTL of the next commit.

.. list-table::
   :header-rows: 1

   * - Width
     - Cells
     - Flops
     - Worst setup slack before layout
   * - 9
     - 7,122
     - 1,765
     - -9 ps
   * - 10
     - 7,523
     - 1,853
     - -48 ps
   * - 12
     - 7,730
     - 2,021
     - -14 ps

Every width lies far below the plan, so 12 bits was chosen. At 12 bits the
metric limit never acts. The slack before layout comes from synthesis's own
path report with ideal clocks and no repair, and does not grow with the
width, because synthesis maps each width's adders differently. The lane's size shows
that the floorplan estimate of 105 x 66.5 um is about twice what it needs,
so the outline is derived again from the measured areas.

The same trial runs gave the exchange 13,384 cells with its eight banks
(22,500 planned) and the top 3,841 cells of its own (10,000 planned).
