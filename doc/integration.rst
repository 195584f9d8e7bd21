Integrating the demapper slice
==============================

The slice is delivered as a hardened block in two revisions, the base
revision of 326.808 x 153.63 um and the reduced revision of 326.808 x 141.21
um, whose south edge lies 12.42 um higher in the same coordinates. Each has
its own power grid up to M9, its signal routing up to M7 and its pins on the
die edges. You place 64 copies of it in the DSP and feed
each copy from the flip-chip bumps above it. This guide covers what you
receive, how the block is placed, powered and clocked, and what its timing
views assume. The ports and registers are described in the interface
document, and the internal design in the specification.

Views
-----

``make`` rebuilds every level and collects its views in
``build/handoff/base/`` and ``build/handoff/reduced/``, with a ``SHA256SUMS``
file in each (``make SLICE_REVISION=reduced handoff`` makes one revision).
Each level (``lane``, ``exchange`` and ``slice``) contributes the files below,
and the partitions' files are the same in both revisions. ``make signoff``
adds the sign-off reports under ``reports/``: each level's report, its IR
logs, its setup and hold reports by mode and corner, and the runs tables. The slice's GDS contains the partitions' layouts. The kit's
``fakeram7_256x32`` and ``fakeregfile_128x64`` have no layout and stay black
boxes in every GDS, as their abstracts.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``dmp_LEVEL.gds``
     - layout, streamed from the routed database with the kit's cells
   * - ``LEVEL.lef``
     - abstract with pins, obstructions and supply pins
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing views, each written in a session that loaded its corner alone
   * - ``LEVEL_ss_clock.txt`` and the other corners
     - clock arrival at the level's registers and macros (count, minimum,
       mean and maximum in ps, from the clock port)
   * - ``dmp_LEVEL.v``
     - routed netlist, with the partitions as instances at the slice
   * - ``dmp_LEVEL.spef``
     - parasitics extracted from the routed layout with the kit's rules
   * - ``constraints/``
     - the SDC of every level and mode, with the files they read

The timing views are written from constraints without their
``set_driving_cell`` lines, so that a driving cell on the clock port is not
counted into every arc. Your own constraints give the real drivers.

Placement
---------

.. figure:: images/slice.png

   Base revision after routing

.. figure:: images/slice_reduced.png

   Reduced revision after routing, with the same partitions and pins on a die
   whose south edge lies 12.42 um higher

Every pin lies on the edge named in the interface document. The equalizer
inputs and ``ft_in`` are on the west edge, the decoder ports and ``ft_out``
on the east edge, clocks, resets and APB on the north edge and scan on the
south edge. No west, north or east pin lies in the south band of 12.42 um,
which the reduced revision removes. The reduced revision keeps every west,
north and east pin, every row and track and both partitions' places at the
base revision's coordinates, and its scan pins at the same x on its south
edge, so you can change revisions without moving the neighbours' routes. Signal wires stay on M2 to M7, so M8 and
above are free over the block apart from its own supply straps.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V. Its pins are
its M9 straps, 1.6 um wide at a 20 um pitch with the rails alternating. It
is fed from bumps on a 40 um pitch for each rail, aligned to the block's
north-west corner, with ``VSS`` bumps 20 um east of the ``VDD`` bumps. Each
bump is modeled as points on the M9 straps under its 16 um pad. The static IR
budget of 3% is shared as 2.5% for the top and 0.5% inside each partition.

Clocks and resets
-----------------

``clk`` runs at 941 ps and ``pclk`` at 10 ns, asynchronous to each other.
The timing views carry the insertion delay of each clock from its port as
minimum and maximum clock tree paths, and the clock files give the mean.
Balance your tree to the mean, since the port budgets count from the mean
arrival at the block's registers.

``rst_n`` is asynchronous and may be asserted at any time. ``presetn`` is
synchronous to ``pclk``. The minimum lengths of both resets are given in the
specification, and both clocks must run during a reset.

Test
----

The block has 25 scan chains behind ``scan_in[24:0]`` and ``scan_out[24:0]``,
with ``scan_en`` and ``scan_mode``. Chains 0 to 15 run through the lanes, 16
to 19 through the exchange, 20 to 23 through the top's ``clk`` registers and
24 through its ``pclk`` registers. The constraints of the ``shift`` mode hold
``scan_en`` and ``scan_mode`` high and time every clock at 10 ns.
