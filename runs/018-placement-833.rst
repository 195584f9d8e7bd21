Placement at 833 ps
===================

This record is the starting point of the 1.2 GHz grade's closure. No closure
work was done: every figure comes from the main line's flow and constraints
with ``CORE_PERIOD_PS=833``. It gives the worst setup path of each class at
each level, in three views.

- Placed at 833 ps (``make grade-1200-place``): the lane and the exchange
  synthesized and placed at 833 ps, and the slice of both revisions placed at
  833 ps on the main line's routed partitions, in ``build/grade-1200``. Ideal
  clocks and placement estimates; the flow's placement repair aims at 833 ps.
- The main line's routed layouts, built at 941 ps, timed at 833 ps
  (``make classes-LEVEL CLASS_STAGE=finish CORE_PERIOD_PS=833``) with each
  level's own extraction and its clock tree. At the slice the partitions are
  timed through their timing views.
- Flat timing of the main line's signed-off slice at 833 ps
  (``make grade-1200-flat-timing``).

Slacks are in ps, setup at SS. A port class is timed between the port and
the registers or macros; at the slice the partitions are macros, so a path
into a lane ends at its pin.

Lane
----

.. list-table::
   :header-rows: 1

   * - Class
     - Placed at 833
     - Routed, 941
     - Routed, at 833
     - Worst path, routed at 833
   * - register to register
     - +31.1
     - +82.8
     - -25.2
     - ``g_engine[0].u_engine.scaled_edge5`` to ``metric[6]``; at 941 the
       scale to ``scaled`` path
   * - ``in_data``
     - +315.6
     - +259.1
     - +208.6
     - ``in_data`` to ``input_word``
   * - control and tables from the top
     - +191.8
     - +109.0
     - +75.6
     - ``tbl_prior1`` to ``prior_table``
   * - a priori LLRs from the exchange
     - +183.6
     - +101.1
     - +67.7
     - ``apr_data`` to ``apriori_word``
   * - extrinsic LLRs to the exchange
     - +60.1
     - +100.3
     - +66.9
     - ``extrinsic`` to ``ext_data``
   * - scan in, ``func``
     - +279.5
     - +247.6
     - +199.8
     - ``scan_in`` to a scan input
   * - scan out, ``func``
     - +168.8
     - +185.4
     - +137.6
     - a flop to ``scan_out``
   * - port to port
     - none
     - none
     - none
     -
   * - SLVT share
     - 4.4%
     - 0.5%
     - 0.5%
     -

Exchange
--------

.. list-table::
   :header-rows: 1

   * - Class
     - Placed at 833
     - Routed, 941
     - Routed, at 833
     - Worst path, routed at 833
   * - register to register
     - +169.2
     - +182.3
     - +74.3
     - ``u_deinterleave.beat_select`` to ``lane_apr_data``
   * - lane extrinsic LLRs in
     - +191.9
     - +95.9
     - +62.5
     - ``lane_ext_data`` to ``u_interleave.input_group``
   * - lane a priori LLRs out
     - +104.7
     - +89.7
     - +56.3
     - ``u_deinterleave.lane_apr_data`` to its port
   * - control from the top
     - +146.0
     - +188.8
     - +115.2
     - ``core_rst`` into ``u_out_buffer``
   * - status to the top
     - +223.3
     - +105.5
     - +55.0
     - ``u_deinterleave.apr_frame`` to its port
   * - decoder inputs
     - +117.3
     - +116.5
     - +57.3
     - ``dec_ext_ready`` into ``u_out_buffer``
   * - decoder outputs
     - +216.0
     - +246.9
     - +187.7
     - ``u_out_buffer.out_data`` to ``dec_ext_data``
   * - scan in, ``func``
     - +182.6
     - +207.5
     - +159.7
     - ``scan_in`` to a scan input
   * - scan out, ``func``
     - +92.5
     - +145.3
     - +97.5
     - a flop to ``scan_out``
   * - port to port
     - +71.0
     - +45.0
     - +20.2
     - ``core_rst`` to ``dec_ext_valid``
   * - SLVT share
     - 0.1%
     - 0.1%
     - 0.1%
     -

The port-to-port path that the review found (G2) keeps +20.2 ps at 833 ps
with the shares, where budgets fixed in ps would have left it about -25 ps.

Slice
-----

Base revision, then reduced, in each cell.

.. list-table::
   :header-rows: 1

   * - Class
     - Placed at 833
     - Routed, 941
     - Routed, at 833
     - Worst path, routed at 833 (reduced)
   * - register to register
     - +22.9 / +35.0
     - +134.9 / +117.9
     - +26.9 / +9.9
     - ``u_exchange/apr_frame[4]`` to ``u_sequencer.feedback_slot_q``
   * - equalizer inputs
     - +55.4 / +43.3
     - +75.8 / +37.2
     - +16.6 / -22.0
     - ``eq_sof`` to ``u_sequencer.first_beat_q``
   * - equalizer ready
     - +130.4 / +113.9
     - +136.4 / +135.3
     - +77.2 / +76.1
     - the port reset register to ``eq_ready``
   * - decoder inputs
     - +102.3 / +102.3
     - +83.2 / +107.8
     - +18.3 / +42.9
     - ``dec_ext_ready`` to the exchange's pin
   * - decoder outputs
     - +159.9 / +124.3
     - +183.9 / +115.5
     - +119.0 / +50.6
     - the port reset register to ``dec_apr_ready``
   * - feedthrough in
     - +143.7 / +120.0
     - +107.3 / +111.5
     - +53.3 / +57.5
     - ``ft_in`` to ``ft_stage1_q``
   * - feedthrough out
     - +51.1 / -4.0
     - +74.9 / +23.6
     - +20.9 / -30.4
     - ``ft_stage2_q`` to ``ft_out``
   * - scan in, ``func``
     - -18.5 / +22.3
     - +167.5 / +165.1
     - +113.5 / +111.1
     - ``scan_in`` to a scan input of the top
   * - scan out, ``func``
     - +66.6 / +89.8
     - +114.7 / +94.4
     - +60.7 / +40.4
     - a partition's ``scan_out`` to the port
   * - crossing ``pclk`` to ``clk`` (one period)
     - +640.3 / +610.9
     - +762.7 / +750.3
     - +654.7 / +642.3
     - ``u_cfg_cdc.cfg_data`` to ``u_tables``
   * - crossing ``clk`` to ``pclk`` (one period)
     - +680.0 / +685.0
     - +786.9 / +770.9
     - +678.9 / +662.9
     - ``u_status_cdc.held_q`` to ``u_status_cdc.status``
   * - core reset bound (one period)
     - +772.3 / +727.8
     - +874.5 / +877.9
     - +766.5 / +769.9
     - ``rst_n`` into its synchronizer
   * - port to port on ``clk``
     - none
     - none
     - none
     -
   * - SLVT share of the top's own cells
     - 2.8% / 0.2%
     - 1.1% / 1.3%
     - 1.1% / 1.3%
     -

These columns come from the flow's own timing, with the top's extraction and
the partitions' timing views, so they read a few ps away from sign-off's.

Flat timing at 833 ps
---------------------

``make grade-1200-flat-timing`` timed the main line's signed-off slice flat,
on the sign-off runs' netlists and parasitics (release bars at 941 ps), with
the constraints at 833 ps. Setup fails at SS in ``func`` in both revisions;
hold and the ``shift`` mode pass.

::

    base:    func SS  setup -20.3 ps  u_lane_xi/scale[2] to u_lane_xi/g_engine[0].u_engine.scaled[7]
             func SS  hold  +23.7 ps;  func FF setup +205.7 ps, hold +6.2 ps
             shift SS setup +682.1 ps, hold +27.0 ps; shift FF setup +753.3 ps, hold +8.8 ps
    reduced: func SS  setup -26.5 ps  eq_sof to u_sequencer.first_beat_q[1]
             then -20.3 ps on the lanes' scale path
             func FF  setup +192.0 ps, hold +6.2 ps
             shift SS setup +666.2 ps; shift FF hold +6.7 ps

At 941 ps the same flat runs read +86.0 / +32.7 ps of setup and +6.2 ps of
hold at FF in both revisions. The lane's scale path, +87.7 ps at its own sign-off, loses exactly the
108 ps. The reduced revision's ``eq_sof`` path loses 59.2 ps, the part of
108 ps that the equalizer's smaller budget does not return.

Reading
-------

At placement with ideal clocks every class but two passes at 833 ps, since
the flow's placement repair then aims at 833 ps and the clock tree has not
yet taken its share. The routed layouts show where the grade's closure
starts:

- The lane's register-to-register paths lose the full 108 ps: -25.2 ps on
  the metric stage, which the plan's levers (Vt swap toward SLVT on those
  paths, sizing) address first, since the lane's SLVT share is 0.5%.
- The reduced slice's equalizer inputs into the sequencer (-22.0 ps) and its
  feedthrough outputs (-30.4 ps) fail; the base revision keeps +16.6 and
  +20.9 ps there.
- The crossing and reset bounds keep over 640 ps, since their paths are
  short; the review's concern (G1) about one-period bounds does not bind.
- Every port share keeps its class positive at the partitions, and the
  exchange's port-to-port path keeps +20.2 ps.

Early sign-off
--------------

``make grade-1200-early`` ran ``signoff run --early`` of ``lane-1200``,
``exchange-1200`` and ``slice-1200`` (both revisions) on the placements at
833 ps. Every one ended SIGNOFF PARTIAL with lock, placement, constrained,
exceptions and sdc passed: the SDC's shares meet the grade's locked port
limits, and nothing is unconstrained. The first run of the slice failed sdc
on ``scan_in[24]`` and ``scan_out[24]``, the ``pclk`` chain's ports, which the
scan share gave half of ``pclk``'s 10 ns; they now take the APB budget.

::

    SIGNOFF PARTIAL lane-1200 (not signed off): 5 passed
    SIGNOFF PARTIAL exchange-1200 (not signed off): 5 passed
    SIGNOFF PARTIAL slice-1200-base (not signed off): 5 passed
    SIGNOFF PARTIAL slice-1200-reduced (not signed off): 5 passed

Not checked
-----------

Hold was not read at 833 ps, since it does not depend on the period, and no
1200 configuration ran whole, so IR drop and power at the grade's macro power
are not measured. The placements at 833 ps were not routed.
