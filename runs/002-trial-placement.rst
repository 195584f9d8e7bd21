Trial placement of every level
==============================

The trial netlists of all three levels were placed on the plan's estimated
outlines: the lane at 105 x 67 um, the exchange at 126 x 93 um and the slice
at 366 x 168 um with a reserved south band of 13.5 um. Scan flops were
swapped in after the floorplan and the chains stitched by location after a
first global placement. Slack is read at SS with 5% OCV, the 10% SRAM derate
and 28 ps of setup uncertainty, with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Level
     - Worst setup
     - Worst hold at FF
     - Utilization
     - Worst path
   * - lane
     - +82.0 ps
     - -9.9 ps
     - 31.5%
     - ``scale[2]`` to ``g_engine[3].u_engine.scaled[6]``
   * - exchange
     - +107.4 ps
     - -14.5 ps
     - 47.2%
     - ``core_rst`` to ``dec_ext_valid``
   * - slice
     - -54.0 ps
     -
     - 68.8% with the partitions
     - ``eq_sof`` to ``u_sequencer.next_half_q``

The slice first had the sequencer fenced in the north-east region, as the
plan places the top's own logic. Its handshake paths then start at the west
pins, 300 um away, and missed by 54 ps. Left free, the sequencer settled
between the lanes and the exchange, and the same netlist missed by 20.8 ps.
The sequencer therefore stays outside the fence, and the rest of the top's
logic stays in it.

The lane sits at 31.5% in its planned outline, because it has 7,859 cells
against 21,000 planned. The outline is derived again from the measured areas
at RTL freeze. Hold is not repaired before the clock tree.
