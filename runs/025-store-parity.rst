Store parity derivative
=======================

Release 3.0 moves the main line to a derivative in which each lane stores its
samples in two ``fakeram7_256x34`` SRAMs, every word with two parity bits,
and a half-word that fails on a feedback read is erased (specification,
Store parity and erasure). This record gives the RTL, the lane and slice
layouts built for it, the timing at the new macro pins, the power by group
before and after, and the exchange's checksums against release 2.1. The
whole sign-off runs are in runs record "Release 3.0".

RTL and synthesis
-----------------

The lane writes the parity of each half beside the samples, checks both
halves in the cycle after a feedback read, zeroes the samples of an erased
half as they enter the store output register, and takes ``p[m]`` in place of
``c[m]`` for that half at the energy stage, so the noise scale's path into
the engine is left as it was (review rows D1 and D5). ``store_error`` comes
from a register on the free-running clock (D2). The top holds ``ERASE``
with each table set, clears a set's ``INVERT`` at the first beat of the
first frame that uses it (D3, D6), sends ``INVERT`` only with a commit's
transfer (D7), and counts each lane's failing halves into ``STATUS2``.

.. list-table:: Lane synthesis at 833 ps
   :header-rows: 1

   * - Release
     - Cells
     - Registers
     - Area with the macros
   * - 2.1
     - 7,907
     - 2,029
     - 1,896.8 um2
   * - 3.0
     - 8,200
     - 2,077
     - 1,979.2 um2

The macros account for 47.9 um2 of the growth and the parity, check and
erase logic for 34.5 um2.

Lane layout
-----------

The floorplan now reads each SRAM's width from its master, and the SRAMs
keep their places at the south end of the west and east core edges. The die
stays 60.48 um high and grows in width to 179 steps of 0.432 um.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Release 2.1
     - Release 3.0
   * - die
     - 74.304 x 60.48 um, 4,493.9 um2
     - 77.328 x 60.48 um, 4,676.8 um2 (at most 4,700)
   * - core
     - 4,270.4 um2
     - 4,446.8 um2
   * - utilization at the finish, spares in
     - 51.7%
     - 51.6% (2,294.9 um2)
   * - placed cells (sign-off)
     - 9,107
     - 9,375
   * - clock buffers of the tree
     - 142
     - 107

At 178 steps (76.896 um) the same netlist gave 51.9%, too near the ceiling
of 52% for the repair's swing of about 25 um2, so the lane takes 179.
``tbl_store0`` and ``tbl_store1`` sit with the other table pins on the north
edge, and ``store_error`` at 72.5 to 75.0 um on the north edge, toward the
top's counters.

``make macro-pins-lane`` on the routed lane with the flow's extraction at
833 ps gives, for the two new data pins of each SRAM:

.. list-table::
   :header-rows: 1

   * - Pin
     - Setup at SS
     - Hold at FF
   * - ``u_store.u_sram_lo/wd_in[32]``
     - +264.8 ps
     - +38.2 ps
   * - ``u_store.u_sram_lo/wd_in[33]``
     - +271.4 ps
     - +43.7 ps
   * - ``u_store.u_sram_hi/wd_in[32]``
     - +250.9 ps
     - +51.5 ps
   * - ``u_store.u_sram_hi/wd_in[33]``
     - +259.6 ps
     - +55.4 ps

The parity trees take about 280 ps of the data pins' setup at SS (+526.1 to
+552.0 ps on the sample bits of the high SRAM). On the read side the check,
the erase gate and its fan-out leave the SRAM outputs +150.8 ps (high) and
+148.6 ps (low) at SS, against +445 ps in release 2.1 and the plan's
estimate of more than 200 ps (review row D8). The worst hold into any macro
input at FF is +11.5 ps at ``u_store.u_sram_hi/addr_in[6]`` (+17.2 ps in
release 2.1), with 42 of 44 inputs of the high SRAM and 43 of 44 of the low
one under 40 ps. The macro clocks arrive at 65.4 and 67.4 ps at FF, and the
gates' enables have +608.3 / +633.1 ps of setup and +128.5 / +91.7 ps of
hold.

Sign-off of the lane at 833 ps (``lane-1200``) names the worst setup path
``scale[3]`` into ``g_engine[2].u_engine.scaled[7]`` at +45.1 ps, the same
path as release 2.1's +50.9 ps from ``scale[4]``, which the derivative does
not touch; the 5.8 ps went with the wider layout. The worst hold path is
``scale[2]`` into ``scale[1]``, a scan link, at +8.5 ps (release 2.1:
``apr_data[22]`` into ``apriori_word[22]`` at +5.9 ps). At 941 ps the worst
setup path is the table input ``tbl_store1[0]`` into
``store_table[1][0]`` at +98.0 ps.

Slice floorplan
---------------

The die, every pin of release 1.0 in both revisions, the exchange at x =
173.664 um and the north-east region stay. The west lane column keeps its
corner at x = 5.184 um and the east column at x = 89.424 um, and both
vertical channels narrow from 9.936 to 6.912 um (82.512 to 89.424 um and
166.752 to 173.664 um). The channel between the lane rows stays 10.176 um.
The floorplan check counts the partitions' outlines as cells, which takes the
reduced revision to 75.5%, so its ceiling moved from 75 to 76%.

The first feedthrough stage and the sequencer were measured in their fences
on the placed and finished slices (an odb count of the cells whose centres
lie in each fence, against the rows in it):

.. list-table::
   :header-rows: 1

   * - Fence
     - Rows
     - Placed, base / reduced
     - Finished, base / reduced
   * - lane channel, 82.512 to 89.424 um by 17.472 to 148.608 um
     - 653.4 um2
     - 49.6% / 50.0%, of which the 512 ``ft_stage1_q`` registers 186.7 um2
     - 58.2% / 56.0%
   * - sequencer, 41.04 to 78.84 um by 77.952 to 88.128 um
     - 296.0 um2
     - 23.9% / 23.9%, of which the sequencer's 181 cells 66.0 um2
     - 24.2% / 24.6%

In release 2.1 the 9.936 um channel had 1,050 um2 of rows, 41.6% full at
the finish.

Two faults of the flow showed on the new slices, each fixed at its cause:

- The narrower channels crowd the LLR nets between the exchange and the east
  lanes. The last detailed routing of the repair on extracted wires took one
  net (``load_slew20125`` to ``load_slew20126``, toward ``u_lane_yi``
  ``apr_data[21]``) round the lanes for 36 fF, and sign-off read 0.3208 ns
  against the 0.32 ns limit at that buffer's input. The repair judges slew on
  global routes, which do not show such a detour. A second round of
  ``repair_design`` with the first round's 10% margin was tried first and
  put 929 buffers in 895 nets, which left 3,215 routing violations, so it
  was taken out again. The slice's repair stage now doubles the drive behind
  any pin still over its limit on the extracted wires and routes the change
  (one BUFx2 to BUFx4 in each revision).
- The slice's hold repair on global routes pads only the ends that miss its
  margin (runs record "Three figures of release 2.1 traced").

Exchange
--------

The exchange's RTL and flow are release 2.1's. Its netlist and GDS rebuilt
to release 2.1's checksums in the working tree:

.. list-table::
   :header-rows: 1

   * - File
     - Release 2.1
     - Release 3.0
   * - ``finish.v`` (``dmp_exchange.v`` in the hand-off)
     - 6397a68088ca22ef
     - 6397a68088ca22ef
   * - ``finish.gds`` (``dmp_exchange.gds``)
     - 2f5691d8b896968b
     - 2f5691d8b896968b

Its sign-off figures equal release 2.1's: setup +50.5 ps (``core_rst`` into
``dec_ext_frame[1]``) at 833 ps and +75.3 ps at 941 ps, hold +6.1 ps
(``core_rst`` into ``rst``), 95.267 / 84.954 mW. Its design and sign-off
files take the 256x34 model, since its bench is the slice's (D4).

Power by group
--------------

``make power`` on the finished layouts, at TT on the bench's sustained
workload, with the locked macro figures (4.81 mW a 256x34 SRAM at 833 ps,
4.25 mW at 941 ps), in mW:

.. list-table::
   :header-rows: 1

   * - Group
     - Lane 2.1, 833 ps
     - Lane 3.0, 833 ps
     - Lane 2.1, 941 ps
     - Lane 3.0, 941 ps
   * - macros, the locked figure
     - 9.040
     - 9.620
     - 8.000
     - 8.500
   * - registers
     - 3.868
     - 3.927
     - 3.476
     - 3.529
   * - combinational
     - 1.993
     - 2.003
     - 1.790
     - 1.799
   * - clock tree
     - 1.356
     - 1.180
     - 1.217
     - 1.059
   * - clock gates
     - 0.096
     - 0.095
     - 0.087
     - 0.086
   * - total
     - 19.005
     - 19.474
     - 16.985
     - 17.386

.. list-table::
   :header-rows: 1

   * - Level
     - 2.1, 833 ps
     - 3.0, 833 ps
     - 2.1, 941 ps
     - 3.0, 941 ps
   * - exchange
     - 95.332
     - 95.332
     - 85.106
     - 85.106
   * - top's own cells, base
     - 19.733
     - 19.979
     - 17.538
     - 17.757
   * - slice, base
     - 191.085
     - 193.207
     - 170.584
     - 172.407
   * - slice, reduced
     - 191.271
     - 193.219
     - 170.751
     - 172.420

The macros' locked figure adds 0.58 mW a lane at 833 ps and the parity
logic under 0.1 mW, while the lane's smaller clock tree takes 0.18 mW back.
Every level stays within release 2.1's goals at 833 ps (20.4, 105.4 and
204.1 mW). Sign-off's own figures are in runs record "Release 3.0".
