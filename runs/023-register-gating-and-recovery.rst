Register gating and power recovery
==================================

The macro clock gates brought every level under its power goal at 833 ps
(runs record "Macro clock gates"). This record judges the two other levers
of the plan, register clock gates and power recovery on the routed
database, on the workload and the flow's power report. Neither was taken.

Register clock gates
--------------------

``make register-activity`` runs the bench's sustained workload on the RTL at
833 ps and counts, for every register of lane XI, the exchange and the
top's own logic, the share of clock edges at which it changes over 53
periods of 128 cycles in steady state, and the duty of its load condition
where the RTL has one. The load conditions are read from the RTL and listed
in the script.

Every cycle of the workload carries a beat, first pass or feedback, so
every valid bit of the lanes is high at every edge and the lanes' existing
stage gates never close. What a new gate could stop are registers that hold
their value while they are clocked:

.. list-table::
   :header-rows: 1

   * - Registers
     - Bits
     - Edges with a change
     - Load condition and its duty
     - Estimated saving at 833 ps
   * - lane, ``g_energy.table_term``
     - 74
     - 0
     - every edge, tables loaded at the edge before (0%)
     - 0.10 mW a lane
   * - lane, ``prior_table`` and ``scale_table``
     - 80
     - 0
     - every edge, the table inputs differ from the register (0%)
     - 0.10 mW a lane
   * - lane, ``sample_word``
     - 32
     - 50%
     - every edge, read by a first-pass beat only (50%)
     - 0.02 mW a lane
   * - exchange, ``u_deinterleave.write_data``
     - 240
     - 78%
     - every edge, an a priori beat accepted (50%)
     - 0.17 to 0.25 mW
   * - exchange, ``u_deinterleave.lane_apr_data``
     - 240
     - 100%
     - every edge, a bank read at the edge before (50%)
     - 0.17 to 0.23 mW
   * - top, ``u_status_cdc.held_q`` and the status counters
     - 82
     - under 1%
     - the launch of a status transfer, an event (under 2%)
     - 0.10 mW

The savings are estimates: the registers' clock-pin power from sign-off's
per-instance power of release 2.0 at 833 ps, times the share of edges that
a gate would remove, less 0.01 mW for each new gate. Together they come to
about 1.5 mW a slice, under 1% of its 191 mW. Each one also has a cost:

- The lanes' table registers load from the ``tbl_*`` ports at every edge. A
  gate needs either a compare of every table bit (about 154 XOR gates and
  their OR trees on a port path of 229 ps) or a load strobe from the top,
  which adds lane pins and changes the partition's contract.
- The de-interleaver's ``write_data`` gate would be enabled from
  ``dec_apr_valid``, the port whose path to ``receive_beat`` is the
  exchange's worst at 833 ps.
- ``lane_apr_data`` is a bank of port registers, held within 41.65 ps of
  its mean clock arrival, and a gate would put it on a clock of its own.

No register gate was added, so the cycle timing, the 13-cycle latency and
the partitions' pins are release 2.0's.

Power recovery on the routed database
-------------------------------------

A stage after the repair on routed wires extracted the layout, sized cells
down on paths with setup slack above a margin of 20 ps at SS
(``repair_timing -recover_power 100 -skip_vt_swap``), with the macro clock
gates held as they were, mended slew and load, mended hold at FF where it
fell under the repair's margin, and routed the changed nets again. It ran on
the lane and the exchange, in a build folder of its own, at commit 274cec0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane, before
     - Lane, after
     - Exchange, before
     - Exchange, after
   * - cells sized down / up
     -
     - 37 / 23
     -
     - 365 / 40
   * - utilization
     - 51.7%
     - 51.7%
     - 45.3%
     - 45.1%
   * - worst setup slack at SS, the flow's extraction
     - +46.5 ps
     - +22.9 ps
     - +16.6 ps
     - +20.1 ps
   * - worst hold slack at FF
     - +6.2 ps
     - +6.2 ps
     - +6.3 ps
     - +6.6 ps
   * - power at 833 ps, the flow's report
     - 19.005 mW
     - 19.003 mW
     - 95.332 mW
     - 95.317 mW

The stage saved 0.002 mW in the lane and 0.015 mW in the exchange, and in
the lane it gave away 24 ps of the worst path's setup slack. The cells that
a sizer can shrink on slack are few and small: most of the lanes' and the
exchange's buffers are hold buffers, whose size sets their delay, and the
logic was sized for 833 ps already. The stage was taken out of the flow
again (commits 7915763 and c23c2f7), so the layouts of release 2.1 have
none.

Not run: power recovery at the top, where the worst path has the least
margin of any level at 833 ps and most of the buffers are the repeaters of
the cross-block buses, which are not a lever.
