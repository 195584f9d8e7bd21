Outline goals and scan order
============================

The locked limits now hold each level's die area to a goal derived from the
routed areas at the specification's utilizations: the lane at most 4,500
um2, the exchange at most 13,550 um2 and the slice at most 51,600 um2. The
lane stood at 4,650.7 um2 and 50.0%, and the slice at 51,899.9 um2. This
record covers the new outlines, the exchange's hold buffers, the surviving
mutants and the worst paths of every level's sign-off run.

Outline
-------

The lane's first outline was sized from an estimate of growth that the
routed lane did not reach. Its routed area, 2,179 um2 of cells, taps and
SRAMs, now sizes a core for 51.5%. The height stays at 58.32 um (SRAM, halo
and pin field), so the core is 72.58 um wide, and the margins to the west and
east edges are 0.54 um, since 1.08 um margins would take the die past 4,500
um2. The exchange was sized after the scan change below, at 45.5% of 5,745
um2. The slice takes the new partitions with channels of 10.2 um between the
lane rows and 10.6 um between the columns, and every partition corner stays
on the 0.432 um grid of the pin tracks (specification, Floorplan of the base
revision).

.. list-table::
   :header-rows: 1

   * - Level
     - Die before
     - Die now
     - Utilization before
     - Utilization now
   * - lane
     - 76.896 x 60.48 um, 4,650.7 um2
     - 73.656 x 60.48 um, 4,454.7 um2
     - 50.0%
     - 51.5%
   * - exchange
     - 152.928 x 88.56 um, 13,543.3 um2
     - 147.96 x 88.56 um, 13,103.3 um2
     - 45.7%
     - 45.8%
   * - slice, base
     - 337.824 x 153.63 um, 51,899.9 um2
     - 326.808 x 153.63 um, 50,207.5 um2
     - 67.2%
     - 66.9%
   * - slice, reduced
     - 337.824 x 141.21 um, 47,704.1 um2
     - 326.808 x 141.21 um, 46,148.6 um2
     - 72.9%
     - 73.0%

The layout check now also fails more than one point under the
specification's figure, and ``make check-layout-bad`` runs a loose lane that
must fail (28.9% against a floor of 51.0%).

The exchange's utilization moved by up to a point between outlines a few
tenths of a micron apart, because hold repair after routing varies. Five
outlines gave 44.4% to 46.0%, and the outline in use gave 45.8%.

Exchange hold buffers
---------------------

The exchange grew from 12,411 synthesized cells to 23,749 in the flow, and
hold repair after the tree added 6,680 buffers at 3,311 endpoints. A probe
built the tree on the placed exchange, repaired setup, and read every scan
link's hold slack at FF before hold repair:

.. list-table::
   :header-rows: 1

   * - Links
     - Count
     - Median hold slack
     - Worst
     - Under the 5 ps margin
   * - driver and receiver on one clock leaf
     - 1,408
     - 17.0 ps
     - 14.2 ps
     - 0
   * - on different leaves
     - 4,332
     - 4.7 ps
     - -4.3 ps
     - 2,324

The skew between the two flops was the same in both groups (median 0 ps).
The difference is the 5% derate, which applies on both branches below the
point where two leaves part and on neither inside one leaf. The chains had
been stitched by location before the tree, so three links in four crossed
between leaves.

After the tree, the lane and the exchange now stitch their chains again
leaf net by leaf net, the leaves along a serpentine and the flops of each
leaf by nearest neighbour (commit 2c6a41d). At the old outline, 5,416 of
5,790 links then lay inside one leaf. Hold endpoints before repair fell from
3,311 to 1,164 and hold buffers from 6,680 to 3,772. The endpoints left are
real: 492 flop inputs behind the lane and decoder ports, whose minimum input
delay is 0 (median -40.9 ps), about 450 bank data and address inputs (median
-20 ps), and 153 links between leaves.

.. list-table::
   :header-rows: 1

   * - Exchange
     - Before (commit 073df94)
     - After
   * - cells in the flow, after the finish
     - 23,749
     - 21,040
   * - placed cells (sign-off)
     - 20,823
     - 18,143
   * - cell area (sign-off)
     - 3,616.6 um2
     - 3,435.7 um2
   * - power (sign-off, workload)
     - 105.37 mW
     - 105.45 mW
   * - leakage
     - 1.064 mW
     - 1.062 mW
   * - worst hold slack at FF
     - +3.3 ps
     - +5.4 ps
   * - worst setup slack at SS
     - +49.1 ps
     - +72.3 ps

Power hardly moves, since the eight banks draw 95.4 mW of it. The lane's
links were already 70% inside one leaf, and the new order took them to 95%,
but the lane lost only 59 cells: its hold buffers sit at the SRAM inputs and
behind its ports. The top tried the same order and dropped it. Nine links in
ten there already share a leaf (1,468 of 1,611), the order by leaf gained 9
more, and it joined leaves in different regions with long scan wires that
took 1,300 setup buffers in the flow, 2,284 slew buffers in the repair on
routed wires and then 19,938 routing violations.

Router fixes
------------

Two exchange outlines failed routing at the lower west corner of a bank,
where the router shorted ``rdata_out[0]`` to the bank's M4 ground bar. In
both, the failing banks' pins lay on M5 tracks or within 4 nm of them, and
the router reached them by vias beside the bank's supply straps. Moving the
M5 straps off the pin column made it worse (hundreds of violations at the
same bank). The banks now sit so that their pins lie midway between M5
tracks, as in every outline that routed clean, and the router reaches them
on M4.

The repair on routed wires now mends slew and load before timing. In the
reduced slice, three slew buffers that came after timing repair had taken a
decoder output to -1.5 ps. Nets with violations left after detailed routing
are taken off and routed again, up to three times.

Surviving mutants
-----------------

The ``counters`` run now starts first-pass frames every 128 cycles, with the
decoder keeping every a priori frame, until FRAMES reaches 32,768, and reads
STATUS0 at 32,767 and 32,768. It kills the survivor that held status bit 15
at 0 (``FRAMES 0, expected 32768``). The run takes about 34 s of the 40 s
that all runs together may take, and the wrap at 65,536 is not checked.

The survivor that holds a lane clock gate's test enable at 0 stays. A gated
stage loads at every edge at which its enable is high in either design, so
the two differ only while the stage holds no issued beat. The interleaver
writes a bank only under ``wr_valid``, which follows the issue's valid bit
nine edges later, so the banks' contents never differ, and every output
comes from the banks or from logic that does not read lane data. A scratch
side-by-side simulation, not kept in the repository, drove the design and
this mutant with identical random port inputs for 4 x 1 million cycles (70%
of them with ``scan_mode`` or ``scan_en`` high). Every output matched in
every cycle, while lane YI's metrics differed in over 200,000 cycles and the
bank write data in over 200,000 cycles with the write enable low. Two other
mutants, run the same way as controls, differed at the ports. Only the scan
chains could show the difference, and the RTL has none. The argument stands in the specification (Clocks, resets
and modes).

The exchange's survivor on the start rule's 15-beat term stays listed, with
the argument that the term never binds (specification, Output buffer and
slot start rule).

Worst paths
-----------

Each excerpt is from the level's whole sign-off run, the worst setup path at
SS and the worst hold path at FF. Depth counts the cells between the
startpoint and the endpoint. The shift mode's worst hold path is the same as
the functional one at every level, because scan shifting uses the same
clock and the same links, and its setup paths have at least 0.74 ns to
spare.

.. list-table::
   :header-rows: 1
   :widths: 10 10 30 30 8 6

   * - Level
     - Check
     - Startpoint
     - Endpoint
     - Slack
     - Depth
   * - lane
     - setup, SS
     - ``scale[3]``
     - ``g_engine[2].u_engine.scaled[7]``
     - +69.6 ps
     - 20
   * - lane
     - hold, FF
     - port ``scan_in[3]``
     - ``g_engine[3].u_engine.maximum0[2][9]`` (SI)
     - +3.7 ps
     - 2
   * - exchange
     - setup, SS
     - port ``core_rst``
     - port ``dec_ext_frame[2]``
     - +72.3 ps
     - 3
   * - exchange
     - hold, FF
     - ``u_deinterleave.write_data[122]``
     - ``u_deinterleave.write_data[128]`` (SI)
     - +5.4 ps
     - 0
   * - slice, base
     - setup, SS
     - port ``ft_in[509]``
     - ``ft_stage1_q[509]``
     - +26.1 ps
     - 9
   * - slice, base
     - hold, FF
     - ``ft_stage2_q[4]``
     - ``ft_stage2_q[495]`` (SI)
     - +6.2 ps
     - 0
   * - slice, reduced
     - setup, SS
     - ``ft_stage2_q[54]``
     - port ``ft_out[54]``
     - +34.5 ps
     - 8
   * - slice, reduced
     - hold, FF
     - ``ft_stage2_q[394]``
     - ``ft_stage2_q[457]`` (SI)
     - +11.5 ps
     - 0

What limits each:

- Lane setup: the energy term's product, ``scale`` times a constant square,
  runs through a carry chain of eleven ``FAx1`` stages in one pipeline stage::

      0.2225 ^ scale[3]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
      0.4886 ^ _14527_/CON (FAx1_ASAP7_75t_L)
      0.9291 v _14622_/CON (FAx1_ASAP7_75t_L)
      0.9637 v g_engine[2].u_engine.scaled[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
      0.0696   slack (MET)

- Lane hold: the first flop of chain 3 behind the scan input, whose minimum
  input delay is 0. Two hold buffers carry it to the repair's margin.
- Exchange setup: the outputs close from ``core_rst`` through one gate, a
  port-to-port path between an input budget of 300 ps and an output budget
  of 425 ps::

      0.5243 ^ input external delay
      0.5978 v _12914_/Y (NOR2x1_ASAP7_75t_SL)
      0.6400   data arrival time
      0.0723   slack (MET)

- Exchange hold: a direct scan link between two clock leaves, with 13.7 ps
  of reconvergence credit, the margin that the repair keeps.
- Slice setup, base: a feedthrough input crosses lane XQ on M6 from the west
  edge to the first stage in the lane channel. No buffer can stand over the
  lane, so the repair's buffers sit at both ends, against the input budget of
  470 ps::

      0.8427 ^ input external delay
      0.9147 ^ rebuffer616/Y (BUFx2_ASAP7_75t_L)
      1.1781 ^ port_buffer_1137/Y (BUFx2_ASAP7_75t_L)
      1.1829   data arrival time
      0.0261   slack (MET)

- Slice setup, reduced: the second feedthrough stage in the north-east
  region drives ``ft_out`` on the east edge, against the output budget of
  470 ps, through seven repair buffers.
- Slice hold, both revisions: a direct scan link between two feedthrough
  flops on different leaves, at the 6 ps that the top's repair keeps.

Results
-------

All four runs are whole runs with ``--record``. Timing at the lane and the
exchange rests on the SRAM and register-file views, which are typical only,
and the slice is timed through the partitions' timing views, so every slack
below is an estimate. Power and IR drop rest on the macros' typical views
and the locked macro power, and are estimates too.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Exchange
     - Slice, base
     - Slice, reduced
   * - verdict
     - PASS, 28 checks
     - PASS, 28 checks
     - PASS, 29 checks
     - PASS, 29 checks
   * - die area (goal)
     - 4,454.7 um2 (4,500)
     - 13,103.3 um2 (13,550)
     - 50,207.5 um2 (51,600)
     - 46,148.6 um2 (51,600)
   * - setup slack at SS (est.)
     - +69.6 ps
     - +72.3 ps
     - +26.1 ps
     - +34.5 ps
   * - hold slack at FF (est.)
     - +3.7 ps
     - +5.4 ps
     - +6.2 ps
     - +11.5 ps
   * - flat timing, setup / hold (est.)
     -
     -
     - +21.5 / +4.1 ps
     - +38.3 / +4.1 ps
   * - IR drop (est.)
     - 0.19%
     - 0.31%
     - 1.99%
     - 2.09%
   * - power at the workload (est.)
     - 20.3 mW
     - 105.5 mW
     - 201.7 mW
     - 202.1 mW
   * - cells without taps and fill
     - 8,819
     - 18,143
     - 14,835
     - 15,693
   * - testbench runs in all
     - 37.6 s
     - 36.0 s
     - 37.2 s
     - 36.1 s

The exchange's and both slices' runs were made from the files of commit
5545eb9. The lane's run was made with the same testbench before the last
three flow commits, which change only the top's repair, and the lane and
the exchange rebuild from commit 5545eb9 to the same GDS, DEF and timing
views. ``make checks`` passed 16 of 16 on the base revision's layouts, the
pin comparison of both revisions among them, and the layout, scan, clock
skew and flat timing checks passed on the reduced revision's. Clock means
lie within 11.4 ps at SS and 12.0 ps at FF (base) and within 17.2 ps at SS
and 6.0 ps at FF (reduced).

The slice's first runs on the new partitions failed ``levels``, since the
lane's own run was still going. The next pair passed sign-off, but flat
timing read hold at -6.2 ps on the equalizer inputs into lane XI, where the
top's view through the lane's timing model read +1.8 ps. After the first
fix, flat timing read -0.3 ps on a feedthrough input, where sign-off read
+2.3 ps, and after the second, sign-off failed one pin's slew at 0.330 ns
against 0.32 ns. The top's repair now keeps 10 ps more hold at the
partitions' clock pins, 6 ps of hold after routing and 10% of slew in hand
(commits d505475, 5dc48a2 and 5545eb9).

Not checked
-----------

- The slice's clock balance still works on the flow's estimates.
- The testbench's runs took 33.6 to 44.8 s together across these sign-off
  runs, against the 40 s that sign-off asks for, depending on the machine's
  load. Sign-off notes it and passes.
- The FRAMES counter's wrap at 65,536 is not simulated.
- No run with ``scan_mode`` high is kept in the testbench: in test mode the
  output buffer's clock gates open and a held decoder beat is overwritten,
  which the specification does not define.
- No ``make signoff`` from a fresh clone was run for these layouts. The
  flows were rebuilt in place, and the lane and the exchange were seen to
  rebuild to identical files.
