Closure at 833 ps
=================

This record is the closure of the 1.2 GHz grade from the first whole build
(runs record "First whole build at 833 ps"). Three changes went in, each at
the cause that the first build's reports showed, and the slice was built
again at 833 ps; the lane and the exchange were rebuilt by the same flow and
came out bit for bit as before (GDS checksums 7e4d0a2e... and d84b8bad...).

- A second round of repair on extracted wires, where the first leaves a
  miss (commit 22ed1a5).
- The feedthrough's second stage in a strip 18.6 um wide beside the
  ``ft_out`` pins, carved from the east end of the north-east region
  (commit 22ed1a5).
- The top's M8 straps 10 um apart for each rail instead of 20 (commit
  a720a65).

Then all eight configurations ran whole in the working tree with
``--record`` (61 minutes, four at a time at ``-j 4``), and the project's
flat timing and clock skew checks ran on them at both periods. The sign-off
figures went into ``runs/signoff.csv`` at commit 789c89d.

::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS exchange: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lane-1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS exchange-1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS slice-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS slice-reduced: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS slice-1200-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS slice-1200-reduced: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Repair on routed wires
----------------------

The flow's worst setup slack at SS on its own extraction, at 833 ps:

.. list-table::
   :header-rows: 1

   * - Slice
     - First build, one round
     - This build, first round
     - This build, second round
   * - base
     - -24.3 ps
     - -28.3 ps
     - met (+12.5 ps hold)
   * - reduced
     - -9.9 ps
     - -2.1 ps
     - met (+11.9 ps hold)

The second round took 13 s (base) and 4 s (reduced), and added 24 and 31
cells. A trial build with the second round and the strip but the old M8
pitch, in a build folder of its own, also met in both revisions after the
second round (-7.8 ps base and -31.6 ps reduced after the first).

Classes at the finish
---------------------

Worst setup path of each class at 833 ps on the routed top, timed through
the partitions' views (``make classes-slice CLASS_STAGE=finish``), before
and after. The trial's column is the trial build above; the study's column is the main line's layout built at 941 ps
(runs record "Placement at 833 ps", read with the class report's old order
of constraints and extraction).

.. list-table::
   :header-rows: 1

   * - Class
     - Study, base / reduced
     - Trial, base / reduced
     - This build, base / reduced
   * - register to register
     - +26.9 / +9.9
     - +32.7 / +90.4
     - +9.1 / +11.0
   * - equalizer inputs
     - +16.6 / -22.0
     - +22.0 / +27.6
     - +18.4 / +19.3
   * - decoder inputs
     - +18.3 / +42.9
     - +26.5 / +10.9
     - +27.4 / +13.4
   * - feedthrough in
     - +53.3 / +57.5
     - +63.1 / +31.0
     - +5.6 / +41.0
   * - feedthrough out
     - +20.9 / -30.4
     - +37.3 / +49.2
     - +50.6 / +55.4
   * - scan in, ``func``
     - +113.5 / +111.1
     - +51.8 / +98.4
     - +22.7 / +94.4
   * - scan out, ``func``
     - +60.7 / +40.4
     - +10.7 / +71.3
     - +23.5 / +68.3

The equalizer input of the reduced revision (``eq_sof`` to
``u_sequencer.first_beat_q``, -22.0 ps in the study) reads +19.3 ps: built
at 833 ps, the sequencer's placement and the tree serve it, and its worst
path is now ``eq_data[112]`` into lane YQ. The same classes at the lane and
the exchange:

.. list-table::
   :header-rows: 1

   * - Class
     - lane
     - exchange
   * - register to register
     - +32.0 ps
     - +121.6 ps
   * - port inputs, worst
     - +72.2 ps (``apr_data``)
     - +24.1 ps (``dec_apr_valid``)
   * - port outputs, worst
     - +70.9 ps (``ext_data``)
     - +70.0 ps (``lane_apr_data``)
   * - port to port
     - none
     - +6.6 ps (``core_rst`` to ``dec_apr_ready``)
   * - SLVT share
     - 4.8%
     - 0.2%

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure (est.)
     - lane
     - exchange
     - slice base
     - slice reduced
   * - setup at 941 ps
     - +106.4 ps
     - +67.8 ps
     - +61.7 ps (+38.2)
     - +76.7 ps (+66.4)
   * - setup at 833 ps
     - +37.6 ps
     - +27.7 ps
     - +7.7 ps (-15.8)
     - +11.8 ps (+5.7)
   * - hold at FF, both grades
     - +6.3 ps
     - +9.7 ps
     - +11.8 ps
     - +11.6 ps
   * - IR drop at 941 ps
     - 0.24%
     - 0.31%
     - 1.74% (2.03)
     - 1.62% (2.11)
   * - IR drop at 833 ps
     - 0.27%
     - 0.35%
     - 1.96% (2.28)
     - 1.86% (2.37)
   * - power at 941 / 833 ps
     - 20.4 / 22.9 mW
     - 105.4 / 118.9 mW
     - 204.1 / 229.7 mW
     - 204.2 / 229.8 mW
   * - port registers' clock spread at SS
     - 2.9 ps
     - 9.8 ps
     - 30.8 ps (18.9)
     - 26.9 ps (34.3)
   * - placed cells
     - 9,172
     - 18,422
     - 15,603 (14,824)
     - 15,832 (15,158)

Figures in brackets are the first build's. The worst setup paths at 833 ps:
``ft_in[405]`` into ``ft_stage1_q[405]`` (base, +7.7 ps), ``dec_apr_valid``
into the exchange (reduced, +11.8 ps), the lane's ``maximum0`` to
``extrinsic`` register path (+37.6 ps) and the exchange's ``dec_apr_valid``
into ``u_deinterleave.receive_beat[4]`` (+27.7 ps).

The drop's worst point moved from the north-west corner to the clock
buffer ``clkbuf_7_2__f_clk`` at the north end of the lane channel (13.7 mV
on VSS at 833 ps in the base).

Project checks
--------------

``make check-flat-timing`` and ``make check-clock-skew`` in both revisions,
each at 941 and 833 ps:

.. list-table::
   :header-rows: 1

   * - Revision and period
     - ``func`` setup
     - ``func`` hold
     - ``shift`` hold
   * - base, 941 ps
     - +60.3 ps
     - +8.2 ps
     - +10.4 ps
   * - base, 833 ps
     - +6.3 ps
     - +8.2 ps
     - +10.4 ps
   * - reduced, 941 ps
     - +70.2 ps
     - +8.2 ps
     - +10.4 ps
   * - reduced, 833 ps
     - +5.3 ps
     - +8.2 ps
     - +10.4 ps

The clock skew check read the same at both periods, since the period
enters no arrival: spreads of the partitions' means 14.3 ps (base) and 15.7
ps (reduced) at SS, 16.5 and 12.5 ps at FF, within 25 ps. ``make check-vt``
read 3.0% SLVT overall (lane 4.8%, exchange 0.2%, top 1.9%).

No Vt swap, sizing or RTL change was needed, and no target was missed, so
no item went to ``signoff/pending``.
