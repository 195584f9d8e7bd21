Demapper slice specification
============================

The slice is one of the 64 soft demappers of a 1.6T coherent DSP. It demaps
the four real dimensions of one dual-polarization carrier (XI, XQ, YI, YQ).
Each dimension carries an 8-PAM symbol whose label is one sign bit and two
Gray-coded amplitude bits. Every sample is demapped twice. The first pass uses
the channel sample alone and sends 5-bit extrinsic LLRs to the FEC decoder.
When the decoder's a priori LLRs for that frame come back, the stored sample is
demapped again with them, and the new extrinsic LLRs go to the decoder as well.

The block is built in ASAP7 with LVT and SLVT cells (SLVT at most 35% of
cells). It closes at 941 ps (1.0625 GHz) at SS, 0.63 V, 100 C, and hold is
also checked at FF. From release 2.0 every level is built at 833 ps, and a
1.2 GHz grade for a 150 GBd carrier signs off the same layouts at 833 ps
(see Port budgets and The 1.2 GHz grade's closure). From release 2.1 every
macro clock is gated by its macro's own enable, so that the 1.2 GHz grade
draws no more than release 2.0 did at 1.0625 GHz (see Power at the 1.2 GHz
grade). The ports, registers and their outcomes are given in the interface
specification. The arithmetic of the demapper follows the max-log
approximation of the log-likelihood ratio described in the reference thesis
*Digital demodulator architecture* (UFRJ, 2008), chapter on soft-decision
demapping.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Planned cells
     - Macros
     - Utilization
     - Layers
   * - lane
     - ``dmp_lane``
     - 4
     - 21,000
     - 2 ``fakeram7_256x34`` (sample store)
     - 52%
     - M1-M5
   * - exchange
     - ``dmp_exchange``
     - 1
     - 22,500
     - 8 ``fakeregfile_128x64``
     - 46%
     - M1-M6
   * - slice (top)
     - ``dmp_slice``
     - 1
     - 10,000 of its own
     - none
     -
     - M1-M7, M8-M9 power only

The lanes are instantiated as ``u_lane_xi``, ``u_lane_xq``, ``u_lane_yi`` and
``u_lane_yq``, and the exchange as ``u_exchange``. One lane layout serves all
four copies. The metric width ``METRIC_WIDTH`` (accepted from 9 to 12) is set
in the package ``dmp_pkg``, because a hardened block is instantiated without
parameter overrides. It is 12, the width whose lane came nearest the planned
size at the first synthesis (see the runs record).

Each lane holds an input register, the sample store (``dmp_sample_store``, two
SRAMs behind one wrapper), the parity check, four demap engines
(``dmp_demap_engine``, one sample a cycle each) and an output register. The exchange holds the interleaver (write
crossbar, four banks, sequential read-out and the output buffer toward the
decoder) and the de-interleaver (sequential write from the decoder, four banks
and the read crossbar toward the lanes). Each bank is a ``fakeregfile_128x64``
behind the wrapper ``dmp_bank``. The top holds the APB3 register file in the
``pclk`` domain, the configuration and status crossings, the two table sets,
the frame sequencer, the two feedthrough stages and the reset synchronizers.
Clock gates (``dmp_clock_gate``, an ``ICGx1`` cell) and synchronizers
(``dmp_sync``) have wrappers of their own.

Samples, labels and groups
--------------------------

A sample ``y`` is an 8-bit two's complement number. The eight points of a
dimension lie at ``16 * A`` with amplitude ``A`` in {-7, -5, -3, -1, 1, 3, 5,
7}. The label of a point has three bits.

.. list-table::
   :header-rows: 1

   * - ``A``
     - -7
     - -5
     - -3
     - -1
     - 1
     - 3
     - 5
     - 7
   * - ``b0`` (sign)
     - 1
     - 1
     - 1
     - 1
     - 0
     - 0
     - 0
     - 0
   * - ``b1``
     - 1
     - 1
     - 0
     - 0
     - 0
     - 0
     - 1
     - 1
   * - ``b2``
     - 0
     - 1
     - 1
     - 0
     - 0
     - 1
     - 1
     - 0
   * - amplitude index ``m``
     - 3
     - 2
     - 1
     - 0
     - 0
     - 1
     - 2
     - 3

An LLR is a 5-bit two's complement number, positive when the bit is more
likely 0. Extrinsic LLRs are limited to -15 to 15. A priori LLRs from the
decoder may take any 5-bit value, -16 included. Up to release 1.1 the lane
uses a -16 as it is. From release 1.2 it reads it as -15, so that the LLRs in
both directions use the symmetric range -15 to 15 (see A priori LLR of -16).

A group is the three LLRs of one sample, 15 bits: ``b0`` in bits 4:0, ``b1`` in
bits 9:5 and ``b2`` in bits 14:10. Within a lane, sample ``j`` (0 to 3) takes
bits ``8j+7:8j`` of the lane's 32-bit sample word, and its group takes bits
``15j+14:15j`` of the lane's 60-bit LLR words. Lane ``d`` (0 for XI, 1 XQ, 2 YI,
3 YQ) takes bits ``32d+31:32d`` of ``eq_data``. Across the slice, group ``g =
4d + j`` names sample ``j`` of lane ``d``.

Demap arithmetic
----------------

The table set of a frame gives a noise scale ``s`` for each dimension (8 bits,
unsigned) and a prior penalty ``p[m]`` for each amplitude index (8 bits,
unsigned, shared by the four dimensions). The penalty is the negated
Maxwell-Boltzmann log-prior of that amplitude in LLR units.

For each sample the engine computes, with every step exact in integers:

#. The scaled sample ``t = floor(y * s / 256)`` (range -128 to 126).
#. The energy and prior term ``c[m] = floor(A_m^2 * s / 32) + p[m]`` for
   ``A_m`` = 1, 3, 5, 7 (range 0 to 645).
#. The a priori term of each point, ``q = -(b0 * La0 + b1 * La1 + b2 * La2)``,
   where ``La0``, ``La1`` and ``La2`` are the sample's a priori LLRs. In a
   first pass all three are 0.
#. The metric of each point, ``M = sat(A * t - c[m] + q)``, where ``sat``
   limits to the signed range of ``METRIC_WIDTH`` bits (-2048 to 2047 at 12
   bits). Before the limit the value lies between -1589 and 944, so at 12
   bits the limit never acts.
#. For each label bit ``k``, the maxima ``max0_k`` and ``max1_k`` of the four
   metrics whose label bit ``k`` is 0 and 1 (the six max-of-four trees).
#. The extrinsic LLR ``E_k = sat5(max0_k - max1_k - La_k)``, where ``sat5``
   limits to -15 to 15.

At 9 to 11 bits the limit cuts a metric only at extreme scales, priors and a
priori LLRs. The reference model applies the same limits bit for bit at any
width from 9 to 12.

Store parity and erasure
------------------------

From release 3.0 every word of the sample store carries two parity bits, so
that a bit flipped while a sample waits for its feedback pass does not reach
the decoder as a confident but wrong LLR. Release 2.1 and earlier store the
32-bit word alone in ``fakeram7_256x32`` macros and have none of this.

.. list-table::
   :header-rows: 1

   * - Bits of the stored word
     - Content
   * - 31:0
     - the four samples, sample ``j`` in ``8j+7:8j``
   * - 32
     - even parity of bits 15:0 (samples 0 and 1, the low half)
   * - 33
     - even parity of bits 31:16 (samples 2 and 3, the high half)

A first pass writes the word with its parity and demaps as before. A feedback
read checks both halves. A half fails when the exclusive OR of its 16 data bits
and its parity bit is 1. An even number of flipped bits in a half is not
detected, and its samples are demapped as read.

The outcome of a failing half depends on the bit ``ERASE`` of the frame's
table set (see Table sets). With ``ERASE`` at 1 the half is erased: both of its
samples are demapped as if their channel value ``y`` and noise scale ``s``
were both 0, so that ``t = 0`` and ``c[m] = p[m]``, and each point's metric is

``M = sat(q - p[m])``

with the prior and a priori terms alone. A channel value of 0 alone is not an
erasure, because the energy term still favours the small amplitudes. At the
reset scale of 64, zero priors and zero a priori LLRs a sample of ``y = 0``
gives ``E0 = 0`` and ``E1 = E2 = +15``, while an erased sample gives 0 for all
three. With ``ERASE`` at 0 the half is demapped as read. In both cases every
failing half is counted for software (``STATUS2``, see the interface
specification), and first passes are never checked.

The bit ``INVERT`` of a table set is a self-test request. The first frame
whose first pass uses that set is written with both parity bits of every word
inverted, so that every half of that frame fails on its feedback read (128
halves a lane). The core clears the request once that frame has started, so
it acts on exactly one frame.

The check sits in the cycle after the SRAM read, beside the store output
register, and adds no stage, so the latency stays 13 cycles. Its two erase
flags travel with the samples. The check zeroes the channel values of an
erased half as they enter the store output register, and the energy stage
takes ``p[m]`` in place of ``c[m]`` for that half, so the noise scale's path
into the scaled sample is not touched.

At 833 ps the routed lane keeps +250.9 ps of setup at SS into the parity bits
of the SRAMs' data inputs, against +526 to +552 ps for the sample bits, and
+148.6 ps on the read path through the check into the store output
register, against +445 ps in release 2.1. Hold at FF into the parity bits is
+38.2 ps or more. The lane's worst path stays the noise scale into the scaled
sample (runs record "Store parity derivative").

Data flow and schedule
----------------------

Work is scheduled in slots of 64 issues. A first-pass slot takes one frame of
64 beats from the equalizer. A feedback slot demaps one stored frame again with
its a priori LLRs. Slots alternate, first pass then feedback, and together form
a period of 128 cycles at full rate. In both kinds of slot each lane demaps four
samples a cycle, so the slice takes on average two new samples per dimension
per cycle (2.125 GBd).

First-pass slot
~~~~~~~~~~~~~~~

A first-pass slot starts with an accepted beat that carries ``eq_sof`` and ends
with its 64th accepted beat. Gaps in ``eq_valid`` are allowed. The frame number
``n`` counts first-pass frames modulo 8 from 0 after a core reset. Beat ``t``
of frame ``n`` is written into store slot ``n`` at word ``t`` in every lane,
and demapped with zero a priori LLRs. Slots 0 to 3 lie in the first SRAM of a
lane and slots 4 to 7 in the second.

Feedback slot
~~~~~~~~~~~~~

At the 64th handshake of a first-pass slot the sequencer picks the oldest
a priori frame that is complete in the de-interleaver and still belongs to a
stored frame. A frame is complete once its last beat has transferred at an
earlier ``clk`` edge than the 64th handshake's. The feedback slot then issues 64 consecutive beats, ``t`` = 0 to
63, reading word ``t`` of the frame's store slot in every lane and the matching
a priori groups from the de-interleaver. If no a priori frame is complete, the
feedback slot stays idle for 64 cycles. If one is complete but the output
buffer rule below does not yet allow the slot to start, the slot waits until it
does.

The store holds the last eight first-pass frames. A first-pass slot for frame
``n`` overwrites store slot ``n mod 8``. If that slot still waits for its
feedback pass, the old frame is counted as missed (``MISSED``). An a priori
frame belongs to the stored frame that waited under its number when its first
beat was accepted. If that frame has since been overwritten, or no frame waits
under its number, the a priori frame is discarded when complete and counted
(``DISCARDED``). A stored frame waits until the last beat of its feedback pass
has issued.

Interleaving
~~~~~~~~~~~~

The exchange routes the 16 groups of each issue through the write crossbar into
the half of the interleaver that the slot fills. Bank ``b`` (0 to 3) holds four
groups a word, slot ``s`` in bits ``15s+14:15s`` and zeros in bits 63:60. The
two halves are addresses 0 to 63 and 64 to 127. In beat ``t`` of a frame,
group ``g`` goes to position ``P = 5g + t mod 16``, that is bank ``P / 4``,
slot ``P mod 4``, at address ``A_b(t)`` of the half.

.. list-table::
   :header-rows: 1

   * - Function
     - Definition
     - Inverse
   * - crossbar position ``P_t(g)``
     - ``(5g + t) mod 16``
     - ``g = 13 (P - t) mod 16``
   * - bank address ``A_b(t)``
     - ``(rev6(t) + K_b) mod 64``, ``K`` = 7, 28, 49, 6
     - ``t = rev6((A - K_b) mod 64)``

``rev6`` reverses the six bits of the beat index. ``A_b`` is a permutation of 0
to 63 for every bank, ``P_t`` is a permutation of the 16 positions in every
beat, and no bank is written at address 63 in the first beat of a frame.

The read-out sends address ``r`` of all four banks of a half as beat ``r`` of a
240-bit frame toward the decoder, position ``P = 4b + s`` in bits
``15P+14:15P``. It starts only after the half's last write, and halves are read
in the order in which they were filled. The de-interleaver writes the decoder's
beat ``r`` at address ``r`` of one of its halves. A feedback slot reads bank
``b`` at ``A_b(t)`` in beat ``t`` and gives lane group ``g`` the group at
position ``P_t(g)``.

Output buffer and slot start rule
---------------------------------

The read-out feeds an output buffer of 18 beats of 245 bits (data, start of
frame, pass and frame number) ahead of the ``dec_ext`` port. The 18 entries
count the beat in the output register and reads in flight. A beat is read out
of a bank whenever the buffer has a free entry for it.

A slot may start filling half ``h`` only when the beats of the earlier frame in
``h`` that are still unsent (``U``) fit in the buffer's free entries and ``U``
is at most 15. The exchange evaluates this rule in every cycle into the
registered flag ``half_ok[h]``. The sequencer registers its start decision from
that flag, so the state that the flag reflects lies at least three edges
before the slot's first issue. Reads lower the free space by exactly as much as
they lower ``U``, and decoder transfers only raise it, so once the rule holds
it keeps holding. From then on the half is read one address a cycle whatever
``dec_ext_ready`` does, and its last read comes no later than edge 12 of the
new slot, one edge before the slot's first bank write.

The sizes follow from the full rate. A frame's last bank write lands 13 + 63
edges after its slot's first issue, and its 64 reads follow one a cycle. When
the next slot into the same half starts 128 cycles after the first, the reads
therefore run until its edge 12, and 15 of them come after the edge three
before its start. A steady stream to a ready decoder
holds three beats in the buffer (one read in flight, one entry and the output
register), so 15 free entries need 18. The full rate then needs no idle cycle.

A long stall of ``dec_ext_ready`` fills the buffer, stops the read-out, clears
``half_ok`` and so holds the next slot, which then lowers ``eq_ready``. No
beat is lost.

The second term (``U`` at most 15) never binds in this read-out. A continuous
read-out keeps at least three of the 18 entries in use, so whenever more than
15 beats are unsent, fewer than 15 entries are free and the first term
already refuses the start. The term stays because the rule is stated for any
read-out, and a mutant that sticks it at 1 survives every test.

Pipeline and latency
--------------------

The sequencer issues a beat at the edge at which the equalizer handshake takes
place (first pass) or at a free edge of a feedback slot. Every stage below
counts clock edges after that issue edge. Every signal between partitions
leaves a register and enters a register.

.. list-table::
   :header-rows: 1

   * - Edge
     - Lane
     - Exchange
     - Top
   * - 0
     - input register takes the samples
     -
     - issue control register
   * - 1
     - control register, sample delay register
     - read control register
     -
   * - 2
     - store write or read (SRAM clock)
     - de-interleaver bank read
     -
   * - 3
     - store output register, parity check and erase flags
     - read crossbar register, drives the lanes
     -
   * - 4
     - scaled sample ``t``; a priori register
     -
     -
   * - 5
     - multiples of ``t``, terms ``c`` (``p`` for an erased half) and ``q``
     -
     -
   * - 6
     - eight metrics
     -
     -
   * - 7, 8
     - max-of-four trees
     -
     -
   * - 9
     - extrinsic, limit, lane output register
     -
     - write control register
   * - 10
     -
     - input register
     -
   * - 11, 12
     -
     - write crossbar
     -
   * - 13
     -
     - bank write
     -

A sample's LLRs are written into an interleaver bank 13 cycles after the
handshake of its beat, within the decoder's limit of 15. The store is accessed
at edge 2 in both kinds of slot, a write in first-pass slots and a read in
feedback slots, so a single-port SRAM never gets two requests in one cycle, also
across a slot boundary. The a priori path, from the read control to the lane's
a priori register at edge 4, starts at the same issue edge as the store path,
so the two need no lead and a feedback slot can follow a first-pass slot with
no idle cycle. The register at each partition boundary costs one of the three
spare cycles of the original twelve-cycle budget, and the split of the metric
sum over two stages a second.

Port budgets
------------

One set of constraints serves both grades. The core period is read from
``CORE_PERIOD_PS`` (941 or 833), and every budget at a boundary is a share of
it, so a path keeps the same fraction of the cycle at either grade. The 28 ps
of setup uncertainty stays as it is, since jitter does not scale with the
period. Budgets count from the mean clock arrival at the registers, every
minimum delay is 0, and each share is rounded up to 0.1 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Share
     - 941 ps
     - 833 ps
     - Derivation
   * - slice ``eq_*``
     - 45.2%
     - 425.4 ps
     - 376.6 ps
     - the specification's 425 ps at 941 ps
   * - slice ``dec_*``
     - 39.9%
     - 375.5 ps
     - 332.4 ps
     - the specification's 375 ps
   * - slice ``ft_*``
     - 50.0%
     - 470.5 ps
     - 416.5 ps
     - the specification's 470 ps
   * - slice ``scan_*`` of ``clk`` in ``func``
     - 50.0%
     - 470.5 ps
     - 416.5 ps
     - idle in this mode, half a period
   * - lane ``in_data``
     - 53.2%
     - 500.7 ps
     - 443.2 ps
     - the slice's equalizer share and 8.0% for the port buffer and the wire
       across the west lane column on M6
   * - lane LLR buses, in and out; top to lane control and tables;
       exchange lane buses
     - 69.1%
     - 650.3 ps
     - 575.7 ps
     - register to register across a partition edge: each partition keeps
       30.9% for clock to output, a buffer and setup (263 ps at 941 ps), and
       the top's wire gets the rest, enough for about 300 um
   * - exchange ``dec_*``
     - 45.2%
     - 425.4 ps
     - 376.6 ps
     - the slice's decoder share and 5.3%, since the exchange lies against the
       east edge
   * - exchange ``core_rst``
     - 31.9%
     - 300.2 ps
     - 265.8 ps
     - the top's reset register lies beside the exchange, so its clock to
       output and a short wire take under a third of the cycle
   * - exchange inputs from the sequencer (``wr_*``, ``rd_*``,
       ``apr_drop``)
     - 50.0%
     - 470.5 ps
     - 416.5 ps
     - the sequencer's clock to output (62 ps) and up to 226 um of wire across
       the east lane column at the lane buses' 1.2 ps/um (271 ps), 40.0% at
       833 ps, rounded up to a tenth of the period
   * - exchange ``half_ok`` and ``apr_full``
     - 60.0%
     - 564.6 ps
     - 499.8 ps
     - up to 226 um of the same wire, four gates of the pick (120 ps) and
       setup (31 ps), 50.7% at 833 ps, rounded up the same way
   * - exchange ``apr_frame``, ``apr_start`` and ``apr_stray``
     - 70.0%
     - 658.7 ps
     - 583.1 ps
     - up to 242 um of wire (290 ps), the look-up of the frame's store slot
       (210 ps) and setup, 63.8% at 833 ps, rounded up the same way
   * - partition ``scan_*`` in ``func``
     - 55.8%
     - 525.1 ps
     - 464.9 ps
     - the slice's half period and 5.8% of wire
   * - APB ports, ``presetn``, and ``scan_in[24]`` and ``scan_out[24]`` in
       ``func``
     - 4 ns
     - 4 ns
     - 4 ns
     - the specification's APB budget on ``pclk``, whose chain is the 25th
   * - every port in ``shift``
     - 4 ns
     - 4 ns
     - 4 ns
     - the specification's scan budget at 10 ns

The slice's flow holds the sequencer's part of the paths at the exchange's
control and status pins to what the exchange's shares leave it, by a maximum
delay from or to those pins that sign-off does not read. The project check
``check-partition-budgets`` times the whole paths at both grades and compares
each pin's slack in the slice with its slack in the exchange alone.

The two clocks cross only through the configuration and status handshakes,
which are bounded by one core period with ``set_max_delay
-ignore_clock_latency`` and carry no hold check, and ``rst_n`` is bounded the
same way into its synchronizer (4 ns in ``shift``, where it drives the reset
net directly). Both bounds follow the grade's period.

A path from a partition input straight to a partition output gets what the
two shares leave. The exchange's ``core_rst`` to ``dec_ext_frame`` path runs
through one SLVT gate and its wires (105.6 ps at release 1.2). At 941 ps its
budgets leave 941 - 300.2 - 425.4 - 28 = 187.4 ps, and at 833 ps they leave
833 - 265.8 - 376.6 - 28 = 162.6 ps, so the shares close it at both grades
where budgets fixed in ps would leave -25.6 ps at 833 ps.

Each level is signed off twice on the same built files: by ``lane``,
``exchange`` and ``slice`` (revisions ``base`` and ``reduced``) at 941 ps
against the specification's limits, and by ``lane-1200``, ``exchange-1200``
and ``slice-1200`` at 833 ps against the grade's limits. The grade's limits
take the macro power at 941/833 times the specification's (4.81 mW a
``fakeram7_256x34``, 6.78 mW a ``fakeregfile_128x64``), and ``slice-1200``
reads its partitions' levels and power from their 1200 runs. Both run the
bench at their own period.

At 833 ps a register-to-register path loses 108 ps against 941 ps, and a port
path the part of it that its smaller budget does not return. The runs record
"Placement at 833 ps" gives the worst path of each class at each level, which
is where the grade's closure started.

The 1.2 GHz grade's closure
---------------------------

Every level is synthesized, placed, clocked and routed once, with the core
period at 833 ps, and signed off by both grades' configurations on the same
files. A layout closed at 833 ps meets 941 ps with the 108 ps of period that
the longer cycle returns, less what the smaller shares take back from each
port path. The partitions' constraints, the placement and the trees are the
same at both grades; only the period and the budgets that follow it change.

Margins that the grade leaves, derived from the budgets above (setup
uncertainty 28 ps at both grades):

.. list-table::
   :header-rows: 1

   * - Path
     - 941 ps
     - 833 ps
   * - register to register, one period less uncertainty
     - 913 ps
     - 805 ps
   * - slice input to first register (``eq_*``), after the budget
     - 487.6 ps
     - 428.4 ps
   * - slice input to first register (``dec_*``)
     - 537.5 ps
     - 472.6 ps
   * - ``ft_in`` to the first stage, ``ft_stage2_q`` to ``ft_out``
     - 442.5 ps
     - 388.5 ps
   * - a partition's own part of a register path across its edge (69.1%
       share)
     - 262.7 ps
     - 229.3 ps
   * - port registers' clock arrivals, from their mean
     - 47.05 ps
     - 41.65 ps
   * - exchange ``core_rst`` to ``dec_ext_frame``, port to port
     - 187.4 ps
     - 162.6 ps

Closure, each fix at its cause (runs records "First whole build at 833 ps"
and "Closure at 833 ps"):

- The lane and the exchange closed when built at 833 ps. The lane's
  register-to-register paths, which the layout built at 941 ps missed by
  25.2 ps at 833 ps, keep +37.6 ps; synthesis and repair chose SLVT for
  4.8% of the lane's cells, inside its utilization band. No Vt swap or
  sizing beyond the flow's own repair was needed.
- The top's repair on routed wires adds slew buffers that are timed on
  estimates until they are routed. Its extraction then read -24.3 ps (base,
  ``ft_in`` into the first feedthrough stage) and -9.9 ps (reduced). Where
  the first round leaves a miss, a second round repairs setup and hold on
  the new extraction and routes the changes; both revisions then met.
- The project's flat timing of the whole slice counts the port budgets from
  the register whose clock arrives, midway between early and late, at the
  mean over every register, the partitions' included. In release 3.1's first
  layout that register's late arrival lay 12.1 ps after that of the top's
  reference (base, SS), and ``eq_valid`` into the table set register missed
  by 7.2 ps flat at 833 ps where the top read +4.9 ps. The top's repair on
  routed wires therefore repairs setup once more with every maximum input
  delay of ``clk`` 15 ps longer, and reads the constraints back as given
  (runs record "Release 3.1").
- The second feedthrough stage stands in a strip 18.6 um wide beside the
  ``ft_out`` pins (Floorplan of the base revision), where the study had read
  -30.4 ps in the reduced revision.
- The reduced top's port registers see the clock within 26.9 ps of their
  mean at SS (30.8 ps in the base), inside 41.65 ps; the tree needed no
  change beyond the rebuild at 833 ps.
- The top's M8 straps stand 10 um apart for each rail (Power). The top's
  drop at the grade's power fell from 2.28% and 2.37% to 1.96% and 1.86%.
- Hold keeps +6.3 ps at the lane, +9.7 ps at the exchange, +11.8 and
  +11.6 ps at the top and +8.2 ps flat, at FF, the same at both grades.

Table sets
----------

New table values are written over APB and take effect at the start of a
first-pass slot. Each frame is demapped in both passes with the set that was in
force at its first pass, so the core keeps two sets and a set tag for each
store slot. A transfer from the register file loads the set that is not
current, then marks it to become current at the next first-pass slot start. A
load waits while any stored frame that still waits for its feedback pass uses
that set, or while a beat that uses it is still ahead of the metric stage. A
load into a set that is not yet current replaces it. Both sets are sent to the
lanes, and every issue carries the tag of the set that it uses.

A set holds the noise scales, the prior penalties and the store bits ``ERASE``
and ``INVERT``. A frame is therefore read on its feedback pass with the
``ERASE`` of its first pass's set, whatever was committed in between. ``INVERT``
travels with the set to the core but is cleared there once the first frame
written with that set has started, and a core reset clears it as well. A later
load of the same set before any frame has used it replaces the request with
the new transfer's ``INVERT``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
   * - core
     - ``clk``
     - 941 ps (1.0625 GHz grade) or 833 ps (1.2 GHz grade)
     - 10 ns
   * - APB
     - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

In the ``shift`` mode ``scan_en`` and ``scan_mode`` are held at 1 by case
analysis. Every flop is a scan flop and shifts on its own clock, and no chain
mixes ``clk`` and ``pclk`` registers.

While ``scan_en`` or ``scan_mode`` is high, the lanes' stage clock gates pass
every edge. A gated stage loads at each edge at which its enable is high in
either case, so it differs only while it holds no issued beat. The banks take
the lanes' words only under ``wr_valid``, which follows the issue's valid
bit, so no output depends on those values, and only the scan chains, which
the RTL does not have, could show them. A mutant that holds one such gate's
test enable at 0 therefore survives every run driven and observed at the
slice's ports. Setup uncertainty is 28 ps and hold
uncertainty 8 ps in both modes, with 5% OCV derates on cells and nets. The SRAM
views are typical only, so their instances take a 10% derate, and bank and
store paths are budgeted with 240 ps of access time.

``rst_n`` resets the core domain and ``presetn`` the APB domain. ``rst_n`` is
asynchronous and is synchronized on both edges by a two-flop ``dmp_sync``, so
every core reset effect starts at a clock edge. The synchronizer and the reset
registers behind it are scan flops, so test controls the core reset through
the chains and needs no bypass. ``presetn`` is synchronous to ``pclk``, as APB defines it, and resets
the register file directly, so that an access in the first ``pclk`` cycle
after it ends is served. ASAP7 has no scan flop with an asynchronous reset,
and every register that needs a reset resets synchronously.

At the edge after the core's synchronized reset asserts, ``eq_ready``,
``dec_apr_ready`` and ``dec_ext_valid`` go low, from registers. The logic
behind them resets one edge later, so no beat is accepted into logic that is
in reset and a beat accepted at the last edge before is dropped with the rest
of the pipeline. On release no port accepts a beat before the logic behind it
has left reset. After a core reset the core requests the whole configuration from
the register file and keeps ``eq_ready`` low and the sequencer idle until it has
arrived, so the first frame uses the current register values. The first
accepted beat on each input is the next one that carries its start of frame.
Beats before it are accepted and discarded.

An APB reset alone returns the register file to its defaults. The core keeps
the table sets that it took last. A core reset alone leaves the register file
as it is. The feedthrough stages have no reset and keep carrying ``ft_in`` to
``ft_out`` through any reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Covers
   * - ``rst_n``
     - the longer of 54 ``clk`` cycles and 5 ``pclk`` cycles: 50.8 ns at
       941 ps, 50 ns at 833 ps
     - synchronizers, the pipeline, and the configuration and status
       handshakes as seen from ``pclk``
   * - ``presetn``
     - 50 ns (5 ``pclk`` cycles)
     - both handshakes as seen from ``clk``

Both clocks run during a reset.

Clock trees
~~~~~~~~~~~

Each partition builds its own tree of ``clk`` from its clock port, and writes
the mean arrival at its registers and macros beside its timing views. The top
builds the trees of ``clk`` and ``pclk``. Its tree builder balances a
partition's clock pin by the latest register in the partition's timing view,
while the budgets count from the mean arrival. So the top then brings the
mean arrival at each partition's registers to within 5 ps of the mean
arrival at its own registers, or as near as one buffer can. A late
partition's leaf buffer moves up the tree, one level at a time, and an early
partition's pin gets buffers, each of the size (BUFx2 to BUFx8) that leaves
the smallest gap. On the flat slice in ``func``, the mean
arrivals of ``clk`` at the top's registers and at each partition copy's must
lie within 25 ps of each other at SS and at FF.

Scan chains are stitched by location after global placement. Once the tree
stands, the lane and the exchange stitch them again leaf net by leaf net, the
leaves along a serpentine and the flops of each leaf by nearest neighbour. A
link inside one leaf shares its whole clock path, so neither branch takes the
5% derate, and such links had 14 ps or more of hold slack at FF before
repair. Links between leaves had a median of 4.7 ps, and half of them needed
hold buffers. The top keeps its order by location, because nine links in ten
already share a leaf there.

Macro clock gates
~~~~~~~~~~~~~~~~~

From release 2.1 every SRAM and register-file clock pin is driven by a clock
gate of its own, behind the wrapper ``dmp_macro_clock_gate``. Each store
SRAM's gate is enabled by the SRAM's ``ce_in``. Each bank has one gate on
``rclk``, enabled by ``ren_in``, and one on ``wclk``, enabled by
``wen_in``. The test enable is ``scan_en | scan_mode``, so in the ``shift``
mode every macro is clocked at every edge. The macro models hold their
outputs and contents on an edge at which they are not enabled, so the gates
change no function. They change power, because the kit's views put all of a
macro's dynamic energy on its clock edge, whatever its enables.

.. list-table::
   :header-rows: 1

   * - Partition
     - Gates
     - Instances
   * - lane
     - 2
     - ``u_store.u_lo_gate``, ``u_store.u_hi_gate``
   * - exchange
     - 16
     - ``u_interleave.gen_bank[b].u_bank.u_read_gate`` and ``u_write_gate``,
       the same under ``u_deinterleave``, for ``b`` = 0 to 3

A gate drives one macro clock pin of about 25 fF, so it is an ICGx4DC. The
register gates' ICGx1 would give 291 ps transition at SS, over the macro
views' limit of 227 ps. The tree step takes each macro gate's clock pin off
its net before the tree builder runs, so the builder sees no sink there and
leaves the net from the gate to the macro alone. Once the tree stands, the
gate is fed from the input of the nearest buffer above a leaf of the
register tree and placed beside its macro's clock pin. The gate's own delay
then takes the place of the leaf level. Fed from a leaf's input instead,
where release 2.0 fed its copies of a leaf buffer, the slower gate would
make the macro clocks arrive up to 13.7 ps later at FF, where the hold into
the macro pins has the least margin. Every stage of the lane and the
exchange stops where a macro clock pin is not driven by its own gate alone.

At 833 ps the gated macro clocks arrive 11.7 to 14.5 ps earlier at FF than
in release 2.0 in the lane, and 0.5 to 19.8 ps earlier in the exchange. The
enables come from registers, and on the flow's extraction their clock
gating checks leave at least +342 ps of setup at SS and +77 ps of hold at
FF. The read paths out of the macros are not tight (+303 ps into
``lane_apr_data``'s registers at SS on the flow's extraction), so an earlier
macro clock costs nothing there.

Crossings
~~~~~~~~~

Configuration crosses from ``pclk`` to ``clk`` as held data under a
four-phase request and acknowledge handshake, and status crosses back the same
way. The held data registers have no reset and are loaded only while both the
request and the acknowledge are low and the loading side is out of reset, so a
reset on either side never changes data that the other side may still take.
The synchronizer flops have no reset. Every other signal stays in one domain. The core raises its own configuration
request after a core reset, and the register file answers it with a transfer
of the current values.

Floorplan of the base revision
------------------------------

The plan's first estimate took 0.14 um2 a cell, 351 um2 for a
``fakeram7_256x32`` and 281 um2 for a ``fakeregfile_128x64``, and gave a lane
of 105 x 66.5 um, an exchange of about 11,700 um2 and a die of about 366 x
166 um. The trial netlists came out far smaller than planned (lane 7,859 cells
against 21,000, exchange 12,419 against 22,500), so the outline is derived
from the routed areas at the specification's utilizations instead. The area
counts cells, taps and macros after the clock tree, hold and repair buffers,
without fill and decap, as the layout check counts it.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - lane area
     - routed lane at its first outline, 50.0% of a 4,358.6 um2 core
     - 2,179 um2
   * - lane core
     - 2,179 / 0.515 = 4,231 um2 (4,190 to 4,273 um2 for 52% to 51%); height
       42 um SRAM + 2 um halo + 13 um pin field (120 LLR pins at 0.096 um);
       0.54 um to the west and east edges and 1.08 um to the north and south
     - 72.6 x 58.3 um core, 73.656 x 60.48 um die (4,454.7 um2) at release 1.0
   * - lane with spare cells
     - 12 to 14 clusters add 14.7 to 17.1 um2, and the routed repair then
       took 2,200 to 2,225 um2 in four trials, so the core grows by 12 sites
       in width (the reduced revision leaves no room for a taller lane) to
       hold 52% at the most; 2,203.7 um2 (51.6%) at release 1.1
     - 73.2 x 58.3 um core, 74.304 x 60.48 um die (4,493.9 um2) up to
       release 2.1
   * - lane with the 256x34 store
     - the two SRAMs grow from 8.36 to 8.93 um in width (+47.9 um2) and the
       parity, check and erase logic adds about 35 um2 at synthesis
       (1,896.8 to 1,979.2 um2 with the macros); the routed lane takes
       2,294.9 um2, 51.6% of a 4,446.8 um2 core at 179 steps of 0.432 um;
       at 178 steps it would be 51.9%, too near the ceiling for the repair's
       swing of about 25 um2. The floorplan reads each SRAM's width from its
       master.
     - 76.248 x 58.32 um core, 77.328 x 60.48 um die (4,676.8 um2, of at
       most 4,700) from release 3.0
   * - exchange area
     - routed exchange with its chains stitched by clock leaf, 5,670 to
       5,770 um2 in four trials
     - 5,745 um2
   * - exchange core
     - 5,745 / 0.455 = 12,626 um2; four upright banks of 8.36 um and five
       channels of 22.5 um across, two rows of 33.6 um banks
     - 145.8 x 86.4 um core, 147.96 x 88.56 um die (13,103 um2) at release 1.0
   * - exchange with spare cells
     - 24 clusters add 29.4 um2, which took the release 1.0 exchange to
       46.0%; two rows more give 5,770.6 um2 over 12,676 um2 (45.5%) at
       release 1.1
     - 145.8 x 86.9 um core, 147.96 x 89.1 um die (13,183 um2)
   * - lane stack
     - 2 x 60.48 + 10 um channel + 2 x 5 um pin clearance
     - 141.0 um
   * - die height
     - stack / 0.92, on the row grid
     - 153.6 um (569 rows)
   * - reserved south band
     - 0.08 x 153.6, rounded up to a row edge
     - 12.4 um
   * - die width
     - 5.184 + 2 x 73.656 + 10.584 + 10.584 + 147.96 + 5.184, with every
       partition's corner on the 0.432 um grid of the pin tracks; from
       release 1.1, 5.184 + 2 x 74.304 + 9.936 + 9.936 + 147.96 + 5.184 with
       every corner where it was; from release 3.0, 5.184 + 2 x 77.328 +
       6.912 + 6.912 + 147.96 + 5.184, with the east lane column and the
       exchange where they were
     - 326.808 um (2.13 : 1, 50,208 um2)

The lanes form a 2 by 2 block on the west side, XI and XQ in the west column
and YI and YQ in the east column, north row first, with 10.2 um between the
rows and 6.9 um between the columns (10.6 um up to release 1.0, 9.9 um up
to release 2.1). The exchange sits east of them against
the east edge, and the top's own logic sits in the north-east region above
the exchange (157 x 36.5 um). The sequencer is fenced in the channel between
the lane rows, beside the equalizer pins, because its handshake paths start
at the west edge: fenced in the north-east region it missed by 54 ps at
placement (see the runs record of the trial placement). The feedthrough crosses the lanes on M6, which
the lanes leave to the top, and passes the exchange through the north-east
region. The first feedthrough stage sits in the channel between the lane
columns and the second in a strip 18.6 um wide along the east edge beside
the ``ft_out`` pins, east of the rest of the north-east region. In the
6.912 um channel of release 3.0 (653 um2 of rows) the 512 first-stage
registers take 186.7 um2, 28.6% of the rows, and with their buffers the
channel's rows are 49.6% full at placement and 63.1% at the finish (base).
The sequencer's fence between the lane rows keeps its place and size (296
um2 of rows, 22.3% taken). Fenced to
the whole region, a second-stage register 150 um from its pin missed
``ft_out`` by 9.9 ps at 833 ps in the reduced revision (runs record "First
whole build at 833 ps"). The decoder pins lie on the
east edge beside the exchange, the ``ft_out`` pins on the east edge beside the
north-east region on M4 and M6, and the equalizer and ``ft_in`` pins on the
west edge. APB, clocks and resets are on the north edge and scan on the south
edge. Every west, north and east pin and every partition lies above the
reserved south band. The pin groups of the floorplan gave the pins of release
1.0. From release 1.1 the floorplan takes every pin from that release's pin
list instead, because the pin placer follows the partitions' pins, and a
wider lane moved 1,600 of them. ``make check-release-pins`` holds both
revisions' die and pins to the lists of release 1.0.

Lane pins are samples on the west edge, the LLR buses on the east edge,
control and tables on the north edge and scan on the south edge. The lane's
SRAMs stand upright at its west and east edges with their pins facing the
logic, because turned on their side their M4 pins met their own supply
stripes. The exchange's banks stand in a north row (interleaver) and a south
row (de-interleaver), each facing a channel of about 22.5 um. Each bank's
pins lie midway between two M5 tracks, so the router reaches them on M4. Every macro keeps
room for about five hold buffers on each input.

.. figure:: images/lane.png

   Lane after routing, with its SRAMs at the west and east edges and the pin
   field above them (drawn by ``make doc-pictures``)

.. figure:: images/exchange.png

   Exchange after routing, with the interleaver banks in the north row and
   the de-interleaver banks in the south row (drawn by ``make doc-pictures``)

Power
-----

Lanes carry their grid on M1 to M5 with supply pins on M5, and the exchange on
M1 to M6 with pins on M6. The top adds M5 straps in its own areas, 2.16 um
apart, straps on M6 and M7 and a mesh on M8 and M9 (M8 straps 10 um apart
for each rail, M9 straps 20 um apart), fed at flip-chip bumps on a 40 um pitch for each rail, aligned to the
north-west corner. The M9 straps of the two rails alternate every 10 um, so a
VSS bump 20 um from a VDD bump would land on a VDD strap. The VSS bumps lie
30 um east of the VDD bumps instead (VDD at x = 13.08 + 40k um, VSS at
x = 43.08 + 40k um). Each bump is modeled as points on the M9 straps under a
16 um pad. The 3% static IR budget is split as 2.5%
for the top and 0.5% inside each partition, with 4.25 mW for each
``fakeram7_256x34`` and 6 mW for each ``fakeregfile_128x64``. The eight banks
alone draw 48 mW in the exchange, so the top's straps are denser over it.
Sign-off adds these figures to the power that the macros' Liberty views give
at the workload, so every level's drop is judged at 11.9 mW a bank and 7.0 mW
a store SRAM, more than the figures stated here.

Sign-off's IR solver draws the current of a macro or a partition at the
middle of each of its supply pin rectangles. A bank's M4 supply bars are 8.3
um long, so the exchange puts one M5 pair over each bank's center line, with
22 pairs to the bank pitch of 30.816 um (1.401 um apart). The partitions'
abstracts carry each supply bar whole and again in pieces of half the top's
strap pitch over them (2.16 um on the exchange's M6 pins, 4.32 um on the
lanes' M5 pins). The top then draws a partition's current along its bars, as
the partition's own grid spreads it, and not at the partition's center line.
The whole bars keep the top's via arrays as wide as its straps.

The top's M5 straps lay 4.32 um apart up to release 1.0. In release 1.1 the
lane channel is 0.65 um narrower, and the clock buffers of the feedthrough's
first stage sat 3 um of M1 and M2 rail from the nearest strap at the channel's
north end. The base revision then dropped 2.59% on VSS, over the top's 2.5%.
With the straps 2.16 um apart the same layout dropped 1.04% in a trial run of
the sign-off's IR script.

At the 1.2 GHz grade's macro power (4.52 and 6.78 mW) and about 13% more
switching, the first layouts built at 833 ps dropped 2.28% (base) and 2.37%
(reduced) on VSS, at the north-west corner. The drop was highest in the
strip west of lane XI and in the lane channel, whose ground current crosses
40 um of M8 from the nearest VSS bumps (x = 43 and 83 um). M8 carries no
signal at the top, so its straps stand 10 um apart for each rail from
release 2.0, twice as dense as the M9 straps above them.

Power at the 1.2 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every switching event comes 13% more often at 833 ps than at 941 ps, so
release 2.0 drew about 12.5% more at the 1.2 GHz grade (229.7 mW a slice
against 204.1 mW, 14.7 W against 13.1 W for 64 slices). From release 2.1
the grade draws no more than release 2.0 did at 1.0625 GHz, level by level,
on the same workload: at 833 ps at most 20.4 mW a lane, 105.4 mW for the
exchange and 204.1 mW for the slice in both revisions. These goals stand in
the 1200 limits and are judged by sign-off's power check at TT on the
testbench's sustained run.

In release 2.0 every macro clock ran at every edge, and the kit's SRAM and
register-file views put all of their dynamic energy on the clock pin, 1.345
pJ an edge for a ``fakeram7_256x32``. In the workload the store SRAMs are
enabled in 36.0% and 37.9% of the edges, the de-interleaver's banks read and
write in 35.4%, and the interleaver's in 73.9%. The macro clock gates (see
Macro clock gates) therefore take most of the macros' energy away. The
table gives the flow's own power report of each level at 833 ps (``make
power``), for release 2.0's layouts and for release 2.1's, in mW.

.. list-table::
   :header-rows: 1

   * - Group
     - Lane, 2.0
     - Lane, 2.1
     - Exchange, 2.0
     - Exchange, 2.1
     - Top's own, 2.0
     - Top's own, 2.1
   * - macros, the kit's views
     - 6.73
     - 2.65
     - 53.48
     - 29.99
     -
     -
   * - of it on the clock pins
     - 6.46
     - 2.38
     - 51.67
     - 28.20
     -
     -
   * - macros, the locked figure
     - 9.04
     - 9.04
     - 54.24
     - 54.24
     -
     -
   * - registers
     - 3.87
     - 3.87
     - 5.10
     - 5.11
     - 3.30
     - 3.32
   * - combinational cells
     - 2.02
     - 1.99
     - 4.22
     - 3.75
     - 14.74
     - 14.99
   * - clock tree
     - 1.24
     - 1.36
     - 1.95
     - 2.02
     - 1.55
     - 1.42
   * - clock gates
     - 0.08 (8)
     - 0.10 (10)
     - 0.06 (18)
     - 0.22 (34)
     - 0.00 (2)
     - 0.00 (2)
   * - total
     - 22.97
     - 19.01
     - 119.04
     - 95.33
     - 19.59
     - 19.73

Leakage is 0.27 mW in a lane and 1.06 mW in the exchange, within the
groups above. The slice comes to 230.5 and 191.1 mW in the base revision.
These totals lie within 0.4% of sign-off's, which are the ones judged (see
the README).

Four levers were considered, in this order, and each was judged on the
flow's power report and the routed timing:

.. list-table::
   :header-rows: 1

   * - Lever
     - Gain at 833 ps
     - Taken
   * - a clock gate in front of each macro clock pin
     - 3.97 mW a lane, 23.71 mW in the exchange, 39.4 mW a slice
     - yes
   * - register clock gates where the workload shows registers that hold
     - at most about 1.5 mW a slice, estimated (0.22 mW a lane, 0.5 mW in
       the exchange, 0.12 mW at the top)
     - no
   * - power recovery on the routed database (cells sized down on paths
       with slack to spare)
     - 0.002 mW a lane and 0.015 mW in the exchange, measured on trial
       layouts, for 24 ps of the lane's worst setup slack
     - no
   * - the clock tree, which follows from the other levers
     - the trees grew by 0.12 mW (lane) and 0.08 mW (exchange)
     - not a lever of its own

Register gating and power recovery each give under 1% of the slice's power,
and neither is needed for the goal. Every valid bit of the lanes is high at
every edge of the workload, so the existing stage gates are always open, and
the holding registers that a new gate could stop (the lanes' table terms and
prior tables, the de-interleaver's write data, the status hold registers)
either need enable logic on a port path or new partition pins. Vt is not a
lever, because leakage is about 2% of each level's power and SLVT stays
under 35% of cells. The locked macro figures, the workload and the top's
repeaters on the cross-block buses, which the outline's wire lengths set,
are not levers either.

Spare cells
-----------

Every level carries spare cells, so that a functional fix after the base
layers are made needs new metal and via masks only. They are placed after
global placement and before the clock tree, in clusters on an even grid over
the level's standard-cell area. A cluster holds one cell of each kind that
small fixes take, two of the most used ones, and its own ties:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Inputs tied
     - Use
   * - ``NAND2xp5``
     - 2
     - low
     - any function, with the inverters
   * - ``NOR2xp33``
     - 2
     - high
     - any function, with the inverters
   * - ``INVx2``
     - 2
     - high
     - polarity, and a constant with a tie
   * - ``AO21x1``
     - 1
     - low
     - an AND-OR term, a mux with an inverter and a NAND
   * - ``OA21x2``
     - 1
     - high
     - an OR-AND term, such as a forced or held bit
   * - ``XOR2xp5``
     - 1
     - high
     - a compare, a parity or a conditional inversion
   * - ``BUFx4``
     - 1
     - low
     - a long wire or a load
   * - ``SDFHx1``
     - 1
     - low (D, SI, SE)
     - a pipeline stage; clocked by ``clk``, in no chain
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - none
     - the cluster's ties, and constants for a fix

The kit has no 2:1 mux cell, so a mux takes an AO21 with a NAND and an
inverter. A cluster is 13 cells and 1.22 um2, 4.5 um wide in one row.

The number of clusters of a level is 1.75% of the level's cells at release
1.0 over 13, rounded. The grid divides the core into even columns and rows of
about one pitch. Each cell of the grid takes one cluster, at the place on a
row nearest the cell's middle that holds the whole cluster, within half a
pitch in x and in y. A middle on a macro or a partition so moves to the
channel or the rows beside it, and a cell with no row within reach, or only
rows of the south band, takes none. Of all pitches, the grid is the one whose
clusters come nearest the number asked, the finer one on a tie, since a
cluster short costs a fix more than one over costs area. The legalizer then
settles each cluster in its row.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at release 1.0
     - Clusters asked
     - Grid
     - Clusters placed
     - Spare cells
   * - lane
     - 8,819
     - 12
     - 4 x 3 at 17.1 um (17.4 um from release 3.0)
     - 12
     - 156
   * - exchange
     - 18,143
     - 24
     - 6 x 4 at 22.8 um
     - 24
     - 312
   * - slice top, base
     - 14,835
     - 20
     - 7 x 3 at 43.6 um
     - 18
     - 234
   * - slice top, reduced
     - 15,693
     - 20
     - 7 x 3 at 44.4 um
     - 18
     - 234

At the top, the grid's cells that fall on partitions take their clusters in
the rows beside them: the strip above the south band, the channel between
the lane rows, the strip north of the lanes, the channel west of the
exchange and the north-east region. The three cells over the middle of the
exchange have no row within reach and take none.

Every spare cell is named ``spare_NN_KIND``, with NN the cluster and KIND the
cell, and the tie nets ``spare_NN_low`` and ``spare_NN_high``. The gates and
ties are marked dont-touch, and so are the tie nets, so that repair neither
removes nor buffers them. The flop is left free, since the tree builder
stops at a dont-touch sink, and its clock joins ``clk`` so that the tree
takes it as a sink and a fix that uses it changes no clock wiring. Spare
outputs stay open. The scan stitching leaves spare flops out of the chains.
Spare cells count in utilization.

A fix uses spares by metal and vias alone. Each input that the fix needs is
taken off its tie net and joined to the fix's net, each output drives a net
of the fix, and unused spares stay tied. The base layers, every placement and
the clock tree stay as they are, which sign-off's frozen check proves against
the release's routed layout.

A priori LLR of -16
-------------------

Every use of an a priori LLR in the lane reads a value of -16 as -15: the a
priori term of each point's metric and the subtraction in each extrinsic
LLR. Only bit 0 of a -16 changes (``10000`` becomes ``10001``). First-pass
beats still use zero a priori LLRs. The reference model reads a -16 in the
same way.

The change is made once for each LLR, in ``dmp_demap_engine`` between the
stage-4 register ``apriori_word`` and the feedback mux, so every later
register (``apriori_edge5`` to ``apriori_edge8`` and the registered label
sums) holds the LLR as read. That path ends in the label sums of stage 5 and
has most of a cycle free. Note that an extrinsic LLR does not depend on its
own a priori LLR, so a -16 shows only in the sample's other LLRs. The bench's
``prior_change`` run returns one frame with every a priori LLR at -16 and
counts them through the feedback pass.

Release 1.2 made this change as a metal-only ECO on release 1.1's routed
lane, in four spare cells for each of the lane's twelve LLRs, with only wires
and vias changed (masks V1 to M5). From release 2.0 the change is ordinary RTL
and the lane is laid out with it. Release 1.2 is rebuilt and signed off from
its own commit, which holds the ECO's patch, script and configurations.

Reduced revision
----------------

In the reduced revision the south edge moves up by the south band, 12.42 um
(8% of the height, rounded up to a row), across the full width, so the die is
326.808 x 141.21 um. In the base revision the band holds only taps, fill and
the escapes of the scan pins, so the reduced revision loses nothing that the
netlist needs. The lanes and the exchange lie above the band, so both are
reused unchanged with the same GDS, and only the top is laid out again, from
the same netlist and with the same channels.

The reduced die keeps the base revision's coordinates, with its lower edge at
y = 12.42 um. Its rows start from the base origin. The tracks of every layer
are laid with their offsets taken back by the shift, so that they fall where
the base revision's fall, and the horizontal straps keep their base
positions. Every west, north and east pin is copied from the base revision's
pin list, and the scan pins keep their x positions on the new south edge. The
bumps keep their places from the north-west corner, and the 8 feed points of
each rail that fall below the new edge are dropped.

The pin comparison (``make check-pins``) reads both revisions' DEFs and fails
unless the die, the rows of the reduced core, the tracks of every layer, every
pin and every partition match. Tracks within one pitch above the new south
edge are left out, since the tool lays no track whose wire would cross the
die's edge.
