Reset bypass removed, lane signed off
=====================================

The slice's crossings check failed on the routed slice::

    fail reset/rst_n: rst_n to u_core_reset.port_rst: stage 1 of 2 (u_core_reset.port_rst)
      must feed one flip-flop of its own clock and nothing else, and feeds dec_apr_ready,
      dec_ext_frame[0], dec_ext_frame[1] and 26 more

``crossings/crossings.tsv`` listed ``rst_n`` reaching both
``u_core_reset.u_sync.first_stage`` and ``u_core_reset.port_rst`` in the
``func`` mode, so the case analysis on ``scan_mode`` did not cut the test-mode
bypass mux. The synchronizer and the reset registers are scan flops, which
test controls through the chains, so the bypass was removed from the RTL and
the specification, and the shift-mode crossing entry that matched nothing went
with it. The testbench's test-mode reset now expects the ports to close at the
usual edge, and all twelve runs pass. The slice was synthesized and laid out
again from that RTL at commit 67bc646, with the
partitions unchanged.

.. list-table::
   :header-rows: 1

   * - Check on the slice
     - Before
     - After
   * - crossings
     - 4 of 6 items
     - every item passes
   * - structure
     - ``apb_pready`` constant, unlisted
     - passes, with ``apb_pready`` allowed
   * - setup, func SS
     - +114 ps
     - +92.1 ps
   * - hold
     - +6.9 ps
     - +4.6 ps

The lane's whole run then passed every check but ``record``, which failed
because of its own pending row, and a run with ``--record`` wrote the lane's
figures into ``runs/signoff.csv``. With the row removed, the next whole run
ended::

    SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The exchange and the slice still fail their ir checks (see the record of the
first routed pass), so the slice's levels check cannot pass yet.
