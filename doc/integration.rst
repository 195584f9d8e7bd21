Integrating the demapper slice
==============================

The slice is one of the 64 soft demappers of a 1.6T coherent DSP. It demaps
the four real dimensions of one dual-polarization carrier twice, first from
the channel sample alone and then with the FEC decoder's a priori LLRs, and
sends the extrinsic LLRs of both passes to the decoder through its own
interleaver.

You receive it as a hardened block that contains four lane partitions
(``dmp_lane``), one exchange partition (``dmp_exchange``) and the top's own
logic. It comes in two revisions with the same pins, partitions and
coordinates.

.. list-table::
   :header-rows: 1

   * - Revision
     - Die, in the block's coordinates
     - Size
     - Area
   * - base
     - (0, 0) to (326.808, 153.63) um
     - 326.808 x 153.63 um
     - 50,207.5 um2
   * - reduced
     - (0, 12.42) to (326.808, 153.63) um
     - 326.808 x 141.21 um
     - 46,148.6 um2

The reduced revision's south edge lies 12.42 um higher, and everything else
keeps the base revision's coordinates. You place 64 copies in the DSP and
feed each from the flip-chip bumps above it. The ports and registers are
described in the interface document, and the internal design in the
specification.

From release 1.1 every level carries spare cells (12 clusters of 13 cells in
each lane, 24 in the exchange and 18 in the top), so that a functional fix after the
base layers are made needs new metal and via masks only. They are named
``spare_*`` in the netlists and the layout, with open outputs and inputs on
tie cells, and the spare flops are sinks of ``clk`` outside every scan chain.
Release 1.1 keeps release 1.0's outline and every pin of the slice in both
revisions. Its lanes are 0.648 um wider and its exchange 0.54 um taller, so
the channels between the lane columns are 9.9 um.

Release 1.2 reads an a priori LLR of -16 as -15 (interface, Decoder a priori
input), made as a metal ECO of release 1.1's lane. The main line carries the
change in its RTL and lays the lane out with it. Its outline, pins and spare
plan are release 1.1's, and its constraints serve the 1.0625 GHz grade and
the 1.2 GHz grade (833 ps), whose port budgets are the same shares of the
core period. Release 2.0 builds every level at 833 ps and signs the same
layouts off at both grades. Release 2.1 gates every macro clock by its
macro's own enable, inside the partitions, and changes no pin. Each release
is rebuilt from its own commit, as the README's release table gives it.

Store parity (release 3.0)
--------------------------

Release 3.0 is a derivative with other memories. Each lane stores its
samples in two ``fakeram7_256x34`` SRAMs, every word with one even parity
bit for each half, and a half that fails on a feedback read is erased, so
that the decoder gets LLRs of 0 from its prior and a priori terms alone
instead of a confident wrong value (specification, Store parity and
erasure). No pin of the slice changes, and the latency of 13 cycles and the
throughput stay as they were. The lane partition has six new pins
(``tbl_store0``, ``tbl_store1`` and ``store_error``), all inside the slice.
Release 2.1, with the 256x32 SRAMs and no parity, is rebuilt from its own
commit (74c2098).

Two registers are new for software. Every other register keeps its offset,
reset and fields.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Use
   * - 0x014
     - ``STORE_CTRL``
     - RW
     - 0x1
     - ``ERASE`` in bit 0 goes with the next table set, at every commit.
       Write 0 to count failing halves without erasing them. Set
       ``INVERT`` in bit 1, then ``COMMIT``, to make the first frame of that
       set fail in every word and half, a self-test of the check. Bit 1
       reads 1 until the core has taken the set. Writing 0 withdraws a
       request that no transfer has carried yet.
   * - 0x018
     - ``STATUS2``
     - RO
     - 0
     - failing halves read from each lane's store, 8 bits a lane (XI, XQ,
       YI, YQ from bit 0), holding at 255 and reset with the core

A self-test adds 128 to every field of ``STATUS2`` for the one frame, once
its feedback pass has been read. To see a field move again after it has
reached 255, reset the core. A frame that is overwritten before its feedback
pass is counted in ``MISSED`` and never in ``STATUS2``.

Repairs (release 3.1)
---------------------

Release 3.1 keeps release 3.0's pins, registers and lane layout, and
changes three outcomes of the top (interface, Decoder a priori input and APB
registers):

- The pick at the 64th equalizer handshake of a first-pass slot takes every
  a priori frame whose last beat transferred at an earlier ``clk`` edge.
  Release 3.0 took only frames completed two or more edges before it, and a
  frame completed one edge before in the last period before its deadline was
  lost.
- ``INVERT`` written again after a transfer that carries it has been
  launched stays set, and the next commit's transfer carries it.
- While ``rst_n`` is low the status registers keep the last snapshot from
  before the reset.

The exchange's constraints give the sequencer's control and status signals
new budgets (specification, Port budgets), so the exchange's hand-off
constraints differ from release 3.0's in those lines.

Hand-off views
--------------

``make`` rebuilds every level to GDS and collects its views and sign-off
reports in ``build/handoff/base/`` and ``build/handoff/reduced/``. Each
folder has a ``SHA256SUMS`` file with the checksum of every other file in
it, so you can check a copy with ``sha256sum -c SHA256SUMS`` in that folder.
Each level (``lane``, ``exchange`` and ``slice``) contributes the files
below, and the partitions' files are the same in both revisions.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``dmp_LEVEL.gds``
     - layout with the kit's cells. The slice's GDS is merged with the
       partitions' layouts. ``fakeram7_256x34`` and ``fakeregfile_128x64``
       have no layout in the kit and stay black boxes.
   * - ``LEVEL.lef``
     - abstract with signal pins, obstructions and supply pins
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing views, one for each corner
   * - ``LEVEL_ss_clock.txt``, ``LEVEL_tt_clock.txt``, ``LEVEL_ff_clock.txt``
     - clock arrival at the level's registers and macros for each clock, as
       count, minimum, mean and maximum in ps from the clock port
   * - ``dmp_LEVEL.v``
     - routed netlist, with the partitions as instances at the slice
   * - ``LEVEL.spef``
     - parasitics extracted from the routed layout, for every corner
   * - ``LEVEL.func.941ps.sdc``, ``LEVEL.shift.941ps.sdc``
     - the level's constraints in each mode for the 1.0625 GHz grade (core
       period 941 ps), with every port budget resolved (see Constraints and
       port budgets)
   * - ``LEVEL.func.833ps.sdc``, ``LEVEL.shift.833ps.sdc``
     - the same for the 1.2 GHz grade (core period 833 ps)
   * - ``reports/``
     - sign-off reports

Each timing view is written in a session that has loaded its corner alone.
With several corners loaded, the fast view would carry the slow corner's
clock-to-output times and hide hold misses at the next level up. The views
are written from the constraints without their ``set_driving_cell`` lines,
because a driving cell on the clock port would be counted into every arc.
Your own constraints give the real drivers.

The kit has one set of RC rules (the platform's OpenRCX rules, with a single
model and no named RC corner), so each level hands off one SPEF file, which
serves every corner, and the three timing views are computed from it. Up to
release 1.0 each corner's session extracted again, and the three files agreed
but for the last digits of a few dozen coupling values: the extractor's
output changes with the Liberty corner loaded in the session. Extractions of
the lane with no Liberty, with SS and with FF loaded gave three files that
differ in 120 of about 78,600 lines, and each repeated exactly at 4 threads.
The base slice's three files were equal. The file is now extracted once, in
the session that writes the LEF with the SS Liberty loaded.

The layouts are one for both grades. Every level is built once, at 833
ps, and the GDS, LEF, Liberty, netlists and SPEF serve both; only the SDC
differs. Use the ``941ps`` files for a chip that clocks the slice at 1.0625
GHz and the ``833ps`` files for one that clocks it at 1.2 GHz. Each file is
standalone and sets its own clock period.

The ``reports/`` folder holds, for the whole sign-off run of each level at
each grade (``lane``, ``exchange`` and ``slice-base`` or ``slice-reduced``
at 941 ps, and ``lane-1200``, ``exchange-1200`` and ``slice-1200-base`` or
``slice-1200-reduced`` at 833 ps), the
sign-off report ``report.json``, the IR logs ``VDD.log`` and ``VSS.log``,
and the setup and hold reports of every mode and corner
(``func_SS_setup.rpt``, ``shift_FF_hold.rpt`` and so on). The runs tables
``runs.csv`` and ``signoff.csv`` sit beside them. ``make`` runs a level's
sign-off only where no run of its current files exists.

Before it writes the checksums, the hand-off step reads each hand-off SDC
file alone on the level's hand-off netlist and SS parasitics. The file must
hold SDC commands only and raise no warning when it is read.

``make signoff`` rebuilds every level to GDS with its views, runs the whole
sign-off of the lane, the exchange and both revisions of the slice at both
grades (eight runs), runs the project's checks, whose flat timing, clock
skew and latency run at both periods, and then builds the hand-off as
``make`` does. The log of
each step is in ``build/logs/``, and ``make signoff RELEASE=1`` applies the
release bars.

Constraints and port budgets
----------------------------

The project's constraints give every port budget relative to the mean clock
arrival at the level's registers. They source a procedure of the sign-off
command which returns ``-clock clk -reference_pin PIN``, where ``PIN`` is the
register clock pin whose arrival lies nearest the mean. Before the clock tree
is built it returns the plain clock. These files can therefore be read only
where the sign-off command is installed.

The hand-off files ``LEVEL.MODE.941ps.sdc`` and ``LEVEL.MODE.833ps.sdc``
source nothing. The physical flow's timing session writes them on the routed
database, with the slow, typical and fast corners and the extracted
parasitics loaded, after it has read the constraints with the tree built.
Every reference is resolved there, so the files hold plain
``set_input_delay`` and ``set_output_delay`` commands whose
``-reference_pin`` names one register clock pin of the routed netlist,
chosen across the three corners. Read them with the hand-off netlist and
parasitics of the same level when you time the block by itself.

For you, this means that a budget counts from the moment the clock reaches
the block's registers, not from the clock port. An input budget of 425 ps
gives the equalizer 425 ps from its own clock edge to the port, as long as
its registers see the clock at the same time as the mean arrival at the
slice's registers. Your tree must therefore reach the ``clk`` port earlier
than the neighbours' registers by the mean insertion delay in the slice's
clock file for the corner at hand. The timing views carry the insertion
delay as minimum and maximum clock tree paths, and a tree builder that
balances the port to the latest register leaves the block's mean arrival
early by the difference. Every minimum delay is 0, so a slice clock that
arrives later than its neighbours' takes from hold on the slice's inputs,
and an earlier one takes from hold on its outputs.

The budgets are the specification's (Port budgets), given there as shares of
the core period for both grades, and the interface document repeats the
slice's (Ports). The table gives them at both grades.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget in ``func``, in and out, at 941 ps
     - At 833 ps
   * - ``eq_valid``, ``eq_sof``, ``eq_data``, ``eq_ready``
     - ``clk``
     - 425.4 ps (45.2%)
     - 376.6 ps
   * - ``dec_*``
     - ``clk``
     - 375.5 ps (39.9%)
     - 332.4 ps
   * - ``ft_in``, ``ft_out``
     - ``clk``
     - 470.5 ps (50.0%)
     - 416.5 ps
   * - ``apb_*``, ``presetn``
     - ``pclk``
     - 4,000 ps
     - 4,000 ps
   * - ``scan_in[23:0]``, ``scan_out[23:0]``
     - ``clk``
     - 470.5 ps (50.0%)
     - 416.5 ps
   * - ``scan_in[24]``, ``scan_out[24]``
     - ``pclk``
     - 4,000 ps
     - 4,000 ps
   * - ``rst_n``
     - none
     - one core period (941 ps) of maximum delay from the port, clock
       latency ignored, no hold check
     - 833 ps

In the ``shift`` mode every port but ``rst_n``, ``scan_en`` and ``scan_mode``
has 4,000 ps against its own clock, and ``rst_n`` has a maximum delay of
4,000 ps. ``scan_en`` and ``scan_mode`` are held at 0 by case analysis in
``func`` and at 1 in ``shift``. Setup
uncertainty is 28 ps and hold uncertainty 8 ps on both clocks. The paths
between ``clk`` and ``pclk`` are bounded by one core period, 941 or 833 ps, with
clock latency ignored and no hold check. Sign-off drives every input with a
``BUFx4_ASAP7_75t_L`` and loads every output with 5 fF.

Outline and pins
----------------

.. figure:: images/slice.png

   Base revision after routing

.. figure:: images/slice_reduced.png

   Reduced revision after routing, with the same partitions and pins on a die
   whose south edge lies 12.42 um higher

The tables below are read from the routed DEFs of both revisions. Spans give
the pin centres along the edge, in the block's coordinates. West and east
pins are on M4 and M6, north and south pins on M5 and M7.

West edge (x = 0), 643 pins:

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins
     - Layers
     - y span
   * - ``ft_in[511:0]``
     - 512
     - M4 (300), M6 (212)
     - 12.828 to 151.932 um
   * - ``eq_data[127:0]``
     - 128
     - M4 (73), M6 (55)
     - 62.800 to 136.668 um
   * - ``eq_valid``, ``eq_sof``, ``eq_ready``
     - 3
     - M4 (1), M6 (2)
     - 86.864 to 86.992 um

North edge (y = 153.63), 85 pins:

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins
     - Layers
     - x span
   * - ``apb_*``
     - 81
     - M5 (47), M7 (34)
     - 53.916 to 154.332 um
   * - ``pclk``
     - 1
     - M7
     - 74.192 um
   * - ``presetn``
     - 1
     - M5
     - 78.588 um
   * - ``rst_n``
     - 1
     - M7
     - 174.032 um
   * - ``clk``
     - 1
     - M5
     - 177.660 um

East edge (x = 326.808), 1,005 pins:

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins
     - Layers
     - y span
   * - ``dec_*``
     - 493
     - M4 (358), M6 (135)
     - 25.116 to 101.436 um
   * - ``ft_out[511:0]``
     - 512
     - M4 (292), M6 (220)
     - 116.028 to 151.932 um

South edge (y = 0 in the base revision, 12.42 in the reduced one), 52 pins:

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins
     - Layers
     - x span
   * - ``scan_in[24:0]``
     - 25
     - M5 (14), M7 (11)
     - 2.000 to 323.920 um
   * - ``scan_out[24:0]``
     - 25
     - M5 (17), M7 (8)
     - 42.204 to 195.420 um
   * - ``scan_en``, ``scan_mode``
     - 2
     - M5
     - 101.340 to 101.532 um

No west, north or east pin lies in the south band of 12.42 um. The lowest of
them reaches down to y = 12.816 um, and no partition reaches below
y = 17.472 um. The reduced revision keeps all 1,733 west, north and east pins
at the base revision's coordinates and layers, and its scan pins at the same
x and layer on its own south edge.

Signal wires use M2 to M5 in the lane, M2 to M6 in the exchange and M2 to
M7 at the slice. The top routes on M6 and M7
over the lanes and on M7 over the exchange. M8 and M9 carry only the slice's
power mesh. The abstracts obstruct every layer that the level occupies over
its whole outline, M1 to M9 for the slice, so your router will not cross the
block.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
   * - ``clk``
     - 941 ps (1.0625 GHz) or 833 ps (1.2 GHz), by grade
     - 10 ns
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

``rst_n`` resets the core and may be asserted at any time, since it is
synchronized on both edges. ``presetn`` resets the APB register file and is
synchronous to ``pclk``, as APB defines it. Both clocks must run during
either reset. The specification (Clocks, resets and modes) gives the
minimum lengths below. The interface document (Decoder a priori input) also
asks that ``rst_n`` stays low until the decoder has discarded every frame
that it holds for this slice.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``rst_n``
     - the longer of 54 ``clk`` cycles and 5 ``pclk`` cycles, 50.8 ns at
       941 ps and 50 ns at 833 ps
   * - ``presetn``
     - 50 ns, that is 5 ``pclk`` cycles

From release 2.1 each macro clock pin inside a partition is driven by a
clock gate of its own (specification, Macro clock gates). The gates are
inside the partitions' layouts, and nothing about them shows at a
partition's pins: ``clk`` still enters at one clock pin, and the partition's
timing views and clock files count the gates in its clock paths.

.. list-table::
   :header-rows: 1

   * - Partition
     - Gate instances, all ICGx4DC
     - Enable
     - Test enable
   * - lane
     - ``u_store.u_lo_gate.u_icg``, ``u_store.u_hi_gate.u_icg``
     - the SRAM's ``ce_in``
     - ``scan_en | scan_mode``
   * - exchange
     - ``u_interleave.gen_bank[b].u_bank.u_read_gate.u_icg`` and
       ``u_write_gate.u_icg``, the same under ``u_deinterleave``, ``b`` = 0
       to 3
     - the bank's ``ren_in`` and ``wen_in``
     - ``scan_en | scan_mode``

In the ``shift`` mode the gates are open, and every macro is clocked at
every edge, as in release 2.0. Each gate stands beside its macro's clock pin
and is fed one level above the leaves of the partition's register tree.

The partitions' clock files give the arrival of ``clk`` at their registers
and macros, counted from their clock port.

.. list-table::
   :header-rows: 1

   * - Partition
     - Corner
     - Clock pins
     - Minimum
     - Mean
     - Maximum
   * - lane
     - SS
     - 2,043
     - 134.4 ps
     - 140.3 ps
     - 157.0 ps
   * - lane
     - TT
     - 2,043
     - 101.1 ps
     - 105.7 ps
     - 115.2 ps
   * - lane
     - FF
     - 2,043
     - 80.9 ps
     - 86.3 ps
     - 92.1 ps
   * - exchange
     - SS
     - 5,826
     - 188.2 ps
     - 202.9 ps
     - 232.1 ps
   * - exchange
     - TT
     - 5,826
     - 139.6 ps
     - 152.7 ps
     - 172.0 ps
   * - exchange
     - FF
     - 5,826
     - 112.4 ps
     - 124.5 ps
     - 137.5 ps

The clock files count late arrivals with the 5% derate of the project's
constraints, while the clock tree paths of the timing views carry none. The slice writes its own
clock files in the hand-off. There the partitions count as macros, by their
clock pins, and the top has brought the mean arrival at each partition's
registers to within 5 ps of the mean at its own registers, or as near as one
buffer can (specification, Clock trees).

Sign-off measured the clocks below in the whole sign-off runs of runs record
"Macro clock gates", on the layouts of release 2.1; the clocks read the same
at both grades. The mean arrival is at the level's registers, and port skew
is the largest distance of a register on a port path from that mean, held
to 5% of the period in ``func`` (47.05 ps at 941 ps, 41.65 ps at 833 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Exchange
     - Slice, base
     - Slice, reduced
   * - mean arrival of ``clk``, SS / TT / FF
     - 142.2 / 106.0 / 85.5 ps
     - 208.6 / 154.1 / 123.6 ps
     - 328.0 / 244.2 / 196.5 ps
     - 320.6 / 239.7 / 193.9 ps
   * - mean arrival of ``pclk``, SS / TT / FF
     -
     -
     - 105.2 / 81.1 / 67.1 ps
     - 109.6 / 84.2 / 69.6 ps
   * - clock skew (``clock_skew_ns``)
     - 15.0 ps
     - 32.3 ps
     - 63.1 ps
     - 43.1 ps
   * - port skew of ``clk``, worst corner
     - 6.6 ps
     - 25.5 ps
     - 32.4 ps
     - 26.7 ps
   * - clock pin slew at TT (limit 60 ps)
     - 21.4 ps
     - 24.5 ps
     - 38.3 ps
     - 31.8 ps

On the flat slice, the project's clock skew check found the mean arrivals of
``clk`` at the top's registers and at each partition copy within 15.6 ps of
each other at SS and 12.2 ps at FF in the base revision, and within 14.7 ps
and 11.7 ps in the reduced one, against a limit of 25 ps (runs record
"Release 2.1").

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V. Each level
brings its supply to its pins on its top power layer.

.. list-table::
   :header-rows: 1

   * - Level
     - Supply pins
     - Grid
   * - lane
     - M5, 24 vertical bars a rail, 0.12 um wide, one pair every 3.072 um
     - rails on M1 and M2, straps on M5
   * - exchange
     - M6, 20 horizontal bars a rail, 0.288 um wide, one pair every 4.32 um
     - rails on M1 and M2, straps on M5 (22 pairs to the bank pitch of
       30.816 um) and M6
   * - slice
     - M9, 16 ``VDD`` and 17 ``VSS`` straps, 1.6 um wide, each rail at a
       20 um pitch, alternating every 10 um
     - straps on M5 outside the partitions (4.32 um), M6 (8.64 um) and M7
       (10.8 um, and 4.32 um over the exchange), mesh on M8 and M9 (20 um)

The ``VSS`` straps on M9 lie at x = 3.08 + 20k um and the ``VDD`` straps at
x = 13.08 + 20k um, in both revisions.

The block is fed from bumps on a 40 um pitch for each rail, in four rows and
eight columns. Row centres lie at y = 133.63, 93.63, 53.63 and 13.63 um,
the first 20 um below the north edge. ``VDD`` bumps lie at x = 13.08 + 40k um
and ``VSS`` bumps at x = 43.08 + 40k um, for k = 0 to 7, each on a strap of
its own rail. Sign-off models each bump as three points 8 um apart along the
M9 strap under its 16 um pad, 96 points a rail in the base revision. In the
reduced revision the south row's centres lie 1.21 um above the die edge, the
lowest point of each of its bumps falls off the die, and 88 points a rail
remain.

The specification (Power) sets a static IR budget of 3%, shared as 2.5% for
the top and 0.5% inside each partition, and the locked sign-off limits hold
each level to its share. The partitions are measured with ideal supplies at
their own pins, and the slice with its partitions drawing current at their
pins and with its supply at the bump points. The figures below come from
the release run of release 3.1 (runs record "Release 3.1"), at each grade,
with power taken at the typical corner on the workload run. The 1.2 GHz
grade's limits take the macro power at 941/833 times the specification's,
scaled by 34/32 for the 256x34 store SRAM (4.25 and 4.81 mW), and hold each
level's power at 833 ps to release 2.0's at 941 ps (20.4, 105.4 and 204.1
mW). A slice takes each partition's power from the partition's own passing
run at the same grade.

.. list-table::
   :header-rows: 1

   * - Level
     - IR limit
     - Worst drop, 941 ps
     - Worst drop, 833 ps
     - Power at the workload, 941 / 833 ps
   * - lane
     - 0.5%
     - 0.19% (1.32 mV)
     - 0.21% (1.49 mV)
     - 17.0 / 19.2 mW
   * - exchange
     - 0.5%
     - 0.27% (``VDD``, 1.90 mV)
     - 0.31% (``VDD``, 2.15 mV)
     - 83.8 / 94.8 mW
   * - slice, base
     - 2.5%
     - 1.40% (9.79 mV)
     - 1.58% (11.1 mV)
     - 169.2 / 191.3 mW
   * - slice, reduced
     - 2.5%
     - 1.58% (11.1 mV)
     - 1.79% (12.5 mV)
     - 169.5 / 191.6 mW

The slice's power counts each partition copy with the power of its own run
at the same grade. Release 2.1 drew 16.9 / 18.9 mW a lane and 169.8 / 190.3
mW a slice (base), and its reduced revision dropped 2.06% at 833 ps, at a
cluster of feedthrough buffers that the slice's hold repair on global routes
no longer places (runs record "Three figures of release 2.1 traced"). Note
that the locked macro figures are added to every macro whatever its clock
does, on top of the kit views' gated power.

Supply pins of the abstracts
----------------------------

Each abstract carries its supply bars twice, once whole and once cut into
short pieces that overlap them. The IR solver of sign-off ties a block's
current to the middle of each supply pin rectangle, so bars alone would draw
a partition's whole current at its centre line. The pieces spread it along
the bars, as the partition's own grid does, and the whole bars keep the top's
via arrays as wide as its straps. If your IR tool reads pin rectangles the
same way, it sees the same spread.

.. list-table::
   :header-rows: 1

   * - Level
     - Supply bars
     - Longest piece
   * - lane
     - 48 on M5
     - 4.32 um, half the top's M6 strap pitch
   * - exchange
     - 40 on M6
     - 2.16 um, half the top's M7 strap pitch over the exchange
   * - slice
     - 33 on M9
     - 10 um, half the mesh pitch

The lane's bars are cut into 14 pieces of about 4.17 um each, and the
exchange's into 68 pieces of about 2.14 um each.

Reduced revision
----------------

The reduced revision removes the south band, which in the base revision holds
only taps, fill and the escapes of the scan pins. The lanes and the exchange
lie above it and are reused with the same GDS. Only the top is laid out
again, from the same netlist and with the same channels.

.. list-table::
   :header-rows: 1

   * - What stays
     - What changes
   * - every west, north and east pin, every row and track, every
       partition's place and the horizontal power straps, at the base
       coordinates
     - the south edge, 12.42 um higher, and the scan pins on it at the same x
   * - the bump places from the north-west corner
     - the 8 feed points a rail that fall below the new edge
   * - the partitions' layouts and views
     - the top's own placement, clock tree, repair and routing, and with them
       its timing, IR drop and power

The pin comparison (``make check-pins``) reads both revisions' DEFs and fails
unless the die, the rows of the reduced core, the tracks of every layer,
every pin and every partition match. Tracks within one pitch above the
reduced south edge are left out, since no track is laid whose wire would
cross the die's edge. The partition layout identity check
(``make check-identity``) compares ``dmp_lane`` and ``dmp_exchange`` shape by
shape and layer by layer in both revisions' merged GDS, and against the
partitions' own GDS.

Timing views and corners
------------------------

.. list-table::
   :header-rows: 1

   * - View
     - Corner
     - Use
   * - ``LEVEL_ss.lib``
     - SS, 0.63 V, 100 C
     - setup
   * - ``LEVEL_tt.lib``
     - TT, 0.7 V, 25 C
     - power and clock slew
   * - ``LEVEL_ff.lib``
     - FF, 0.77 V, 0 C
     - hold

Sign-off times both modes at all three corners, with 5% OCV derates early and
late on cells and nets. Setup closes at SS and hold at FF. The SRAM
(``fakeram7_256x34``) and the register file (``fakeregfile_128x64``) have
typical views only, at 0.7 V and 25 C, so at SS and FF the partitions are
timed with the macros' typical arcs. The lane's and the exchange's
constraints derate those instances by 10% each way, and the budgets allow
240 ps of access time. Every corner's view of a partition therefore rests on
typical macro timing, and real corner views of the macros would move every
figure that touches them.

Estimates
---------

The figures below come from the release run of release 3.1 (runs record
"Release 3.1"), and the flat figures from the project's flat timing check on
the same layouts. All of them are estimates. Hold reads the same at both
grades.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Exchange
     - Slice, base
     - Slice, reduced
   * - worst setup slack at SS, 941 ps
     - +98.0 ps
     - +69.9 ps
     - +83.3 ps
     - +84.4 ps
   * - worst setup slack at SS, 833 ps
     - +45.1 ps
     - +45.1 ps
     - +20.3 ps
     - +25.2 ps
   * - worst hold slack at FF
     - +8.5 ps
     - +3.9 ps
     - +9.4 ps
     - +10.4 ps
   * - flat setup at SS, 941 / 833 ps
     -
     -
     - +77.2 / +18.0 ps
     - +86.2 / +27.0 ps
   * - flat hold at FF
     -
     -
     - +5.1 ps
     - +5.2 ps

Every timing figure that touches the SRAM or the register file rests on
their typical views. The slice's timing is read through the partitions'
timing views, which carry those views too. Power and IR drop rest on the
macros' typical views and on the locked macro power of 4.25 mW for each
256x34 SRAM and 6 mW for each register file (4.81 and 6.78 mW at the 1.2 GHz
grade), which sign-off adds to what their Liberty views give. The workload's activity comes from a run without cell
delays, so glitch power is left out.

Test
----

The block has 25 scan chains behind ``scan_in[24:0]`` and
``scan_out[24:0]``, with ``scan_en`` and ``scan_mode``. Every flop is a scan
flop, and the chains are inserted by the physical flow, so the RTL has none
and the hand-off netlist is the one to test from.

.. list-table::
   :header-rows: 1

   * - Chains
     - Where
     - Clock
     - Flops a chain
   * - 0 to 15
     - lane ``d`` takes chains ``4d`` to ``4d+3``
     - ``clk``
     - 507 or 508
   * - 16 to 19
     - exchange
     - ``clk``
     - 1,448 or 1,449
   * - 20 to 23
     - top
     - ``clk``
     - 359
   * - 24
     - top
     - ``pclk``
     - 180

The chain lengths are those of the physical flow's scan reports. The
``shift`` mode holds ``scan_en`` and ``scan_mode`` high and runs both clocks
at 10 ns. While either is high, the clock gates pass every edge. The
project's scan check shifts through every chain of the routed netlists with
``rst_n`` and ``presetn`` held high. In mission mode keep ``scan_mode`` low,
because with it high the output buffer's clock gates open and a held decoder
beat can be overwritten.
