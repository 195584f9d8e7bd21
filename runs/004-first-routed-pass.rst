First routed pass of every level
================================

The trial outlines held the lane at 31.5% utilization, so the lane, exchange
and slice outlines were derived again from the measured areas (specification,
Floorplan of the base revision) and every level was taken through clock tree,
global and detailed routing, a repair stage on extracted wires, fill and GDS,
at commit a67c30a. The whole sign-off then ran on each level.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane
     - exchange
     - slice
   * - die (um)
     - 76.9 x 60.5
     - 152.9 x 88.6
     - 337.8 x 153.6
   * - setup slack, func SS
     - +94.9 ps
     - +72.1 ps
     - +114 ps
   * - hold slack, func FF
     - +3.3 ps
     - +3.1 ps
     - +6.9 ps
   * - utilization
     - 50.0% (limit 52%)
     - 45.9% (limit 46%)
     - 67.0% with the partitions
   * - router violations, DRC markers beyond stock
     - 0, 0
     - 0, 0
     - 0, not finished
   * - power at the workload
     - 20.3 mW
     - 105.4 mW
     -
   * - static IR drop
     - 0.18% (limit 0.5%)
     - 0.68% (limit 0.5%)
     - 7.84% (limit 2.5%)
   * - sign-off verdict
     - FAIL: coverage, record
     - FAIL: ir, record
     - stopped after 1,131 s: ir, crossings, structure failed

The lane's coverage failure came from a testbench edit made while the run was
going (run ``test=apr_errors,seed=8`` failed on an intermediate copy); the
same testbench now passes with 100% of lines and branches in the slice run.
``record`` fails at both blocks because ``runs/signoff.csv`` has no rows yet.

The exchange's drop peaks at interleaver bank 1::

    fail drop/VDD: 0.67429 % (at most 0.5), 4.72 mV at u_interleave.gen_bank[1].u_bank.u_regfile (60.552, 70.8)
    fail drop/VSS: 0.67643 % (at most 0.5), 4.73 mV at u_interleave.gen_bank[1].u_bank.u_regfile (60.552, 70.416)

A trial with the M5 strap pitch halved and wider M6 straps left three router
violations at a bank pin, so it is not in the flow. At the slice the drop is
far over its share::

    fail drop/VDD: 5.7464 % (at most 2.5), 40.2 mV at u_exchange (256.176, 61.476)
    fail drop/VSS: 7.8357 % (at most 2.5), 54.9 mV at u_exchange (256.176, 61.092)

Its cause is not found yet. The joins from M7 down to the exchange's M6 pins
and the bump positions are the first suspects.

The slice's crossings check took ``u_core_reset.port_rst`` as a
synchronizer's first stage, because the test-mode bypass lets ``rst_n`` reach
it, and that register feeds the port gates. The structure check found
``apb_pready`` constant, which the interface intends (no wait states); it is
now listed as allowed, and that has not been run again. The slice run was
stopped before drc, mutants, levels and record finished.
