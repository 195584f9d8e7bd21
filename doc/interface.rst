Demapper slice interface
========================

This page gives what you see at the slice's ports and registers, and the
signals between its partitions. The data flow, schedule and arithmetic are in
the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 941 ps (833 ps in the 1.2 GHz grade)
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - north
     - APB clock, 10 ns
   * - ``presetn``
     - in
     - 1
     - pclk
     - north
     - APB reset, active low
   * - ``eq_valid``
     - in
     - 1
     - clk
     - west
     - equalizer beat valid
   * - ``eq_ready``
     - out
     - 1
     - clk
     - west
     - slice takes the beat
   * - ``eq_sof``
     - in
     - 1
     - clk
     - west
     - first beat of a frame
   * - ``eq_data``
     - in
     - 128
     - clk
     - west
     - four 8-bit samples of each dimension
   * - ``dec_ext_valid``
     - out
     - 1
     - clk
     - east
     - extrinsic beat valid
   * - ``dec_ext_ready``
     - in
     - 1
     - clk
     - east
     - decoder takes the beat
   * - ``dec_ext_sof``
     - out
     - 1
     - clk
     - east
     - first beat of a frame
   * - ``dec_ext_pass``
     - out
     - 1
     - clk
     - east
     - 0 first pass, 1 feedback pass
   * - ``dec_ext_frame``
     - out
     - 3
     - clk
     - east
     - frame number
   * - ``dec_ext_data``
     - out
     - 240
     - clk
     - east
     - 16 groups of extrinsic LLRs
   * - ``dec_apr_valid``
     - in
     - 1
     - clk
     - east
     - a priori beat valid
   * - ``dec_apr_ready``
     - out
     - 1
     - clk
     - east
     - slice takes the beat
   * - ``dec_apr_sof``
     - in
     - 1
     - clk
     - east
     - first beat of a frame
   * - ``dec_apr_frame``
     - in
     - 3
     - clk
     - east
     - frame number, read with the first beat
   * - ``dec_apr_data``
     - in
     - 240
     - clk
     - east
     - 16 groups of a priori LLRs
   * - ``ft_in``
     - in
     - 512
     - clk
     - west
     - carrier recovery to performance monitor
   * - ``ft_out``
     - out
     - 512
     - clk
     - east
     - ``ft_in`` two cycles later
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - north
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - north
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - north
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - north
     - read data
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - north
     - always 1, no wait states
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - north
     - error response
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     -
     - south
     - shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 25 each
     -
     - south
     - scan chains

Every port is driven by a ``BUFx4_ASAP7_75t_L`` and loaded with 5 fF. The
budgets are shares of the core period, in and out: 45.2% for the equalizer,
39.9% for the decoder and 50.0% for the feedthrough (425.4, 375.5 and 470.5 ps
at 941 ps). APB has 4 ns, and scan 4 ns in ``shift``.

Transfers
---------

A beat transfers at a rising edge of ``clk`` when valid and ready are both
high. The slice's valid outputs stay high, with their data unchanged, until the
beat transfers. The slice does not rely on a source holding its valid. While
``dec_ext_valid`` is low, ``dec_ext_sof``, ``dec_ext_pass`` and
``dec_ext_frame`` are 0 and ``dec_ext_data`` has no meaning.

Equalizer input
~~~~~~~~~~~~~~~

A frame is 64 beats, the first with ``eq_sof`` high. Bits ``32d+8j+7:32d+8j``
of ``eq_data`` hold sample ``j`` of dimension ``d`` (XI, XQ, YI, YQ). The slice
raises ``eq_ready`` when it can start a first-pass slot and keeps it high until
the 64th beat of the slot has transferred.

While no slot has started, a beat without ``eq_sof`` is accepted and discarded,
and counted in ``SOF_ERRORS``. A beat with ``eq_sof`` inside a slot is taken as
an ordinary beat of that slot and counted in ``SOF_ERRORS``. After a core
reset, beats are accepted and discarded until the next one with ``eq_sof``.

Decoder extrinsic output
~~~~~~~~~~~~~~~~~~~~~~~~

Each first pass and each feedback pass sends one frame of 64 beats, beat ``r``
holding address ``r`` of the four interleaver banks (position ``P`` in bits
``15P+14:15P``). The first beat carries ``dec_ext_sof``. Every beat of a frame
carries its ``dec_ext_pass`` and ``dec_ext_frame``. Frames leave in the order in
which their slots started.

Decoder a priori input
~~~~~~~~~~~~~~~~~~~~~~

The decoder returns one a priori frame of 64 beats for each first-pass frame,
beat ``r`` laid out as the extrinsic beat ``r`` of that frame. The first beat
carries ``dec_apr_sof`` and the frame number on ``dec_apr_frame``. The slice
holds up to two a priori frames. ``dec_apr_ready`` is high while a frame is
being received or a de-interleaver half is free. ``dec_apr_ready`` follows
its rule from the sixth ``clk`` edge after ``rst_n`` rises.

An a priori LLR may take any 5-bit value. From release 1.2 the slice reads a
value of -16 as -15, in the metrics and in the extrinsic LLRs alike, so the
LLRs of both directions lie in -15 to 15 as used. Releases 1.0 and 1.1 use a
-16 as it is.

A beat without ``dec_apr_sof`` that does not belong to a frame is accepted,
discarded and counted in ``SOF_ERRORS``, and so is a start of frame inside a
frame, whose beat is taken as an ordinary beat. A frame whose number does not
belong to a stored frame that waits for its feedback pass, or whose stored
frame is overwritten before its feedback pass, is accepted, discarded and
counted in ``DISCARDED``.

The decoder must keep to three rules, which the slice cannot check.

#. ``dec_ext_ready`` never waits for ``dec_apr_ready``. A decoder whose output
   stalls must go on taking extrinsic beats, because only a feedback slot frees
   a de-interleaver half, and a feedback slot needs room in the output buffer.
#. While ``rst_n`` is low the decoder discards every frame that it holds for
   this slice, and ``rst_n`` stays low until it has. Frame numbers restart at 0
   after a core reset and cannot tell old frames from new ones.
#. A priori frames return in frame order, each before the feedback slot of the
   period seven after its first pass ends. A frame that comes eight or more
   periods late meets a newer frame of the same number and is taken for it.

A frame is complete once its last beat has transferred. The pick at the 64th
equalizer handshake of a first-pass slot takes every frame whose last beat
transferred at an earlier ``clk`` edge. A frame whose last beat transfers at
the edge of that handshake itself waits for the next period's pick. Under
rule 3 the last beat must therefore transfer no later than the edge before
the 64th handshake of the first-pass slot in the period seven after the
frame's first pass.

Feedthrough
~~~~~~~~~~~

``ft_out`` equals ``ft_in`` two ``clk`` cycles earlier, through every reset.
The bus has no valid and no reset.

APB registers
-------------

The register file is an APB3 slave with no wait states in the ``pclk`` domain.
Addresses are byte addresses of 32-bit registers. An address with bit 1 or
bit 0 set is unmapped. A read of an unmapped address
returns 0 with ``apb_pslverr`` high. A write to an unmapped or read-only
address changes nothing and returns ``apb_pslverr`` high. ``apb_prdata`` is 0
outside a read access phase.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``COMMIT`` (write 1 to send the tables to the core, reads 0);
       bit 1 ``BUSY`` (read only, a transfer is requested or in flight)
   * - 0x004
     - ``NSCALE``
     - RW
     - 0x40404040
     - noise scale of XI in 7:0, XQ 15:8, YI 23:16, YQ 31:24
   * - 0x008
     - ``PRIOR``
     - RW
     - 0
     - prior penalty of amplitude 1 in 7:0, 3 in 15:8, 5 in 23:16, 7 in 31:24
   * - 0x00C
     - ``STATUS0``
     - RO
     - 0
     - ``FRAMES`` in 15:0, ``MISSED`` in 23:16, ``DISCARDED`` in 31:24
   * - 0x010
     - ``STATUS1``
     - RO
     - 0
     - ``SOF_ERRORS`` in 7:0, ``CURRENT_SET`` in bit 8, ``CONFIGURED`` in
       bit 9
   * - 0x014
     - ``STORE_CTRL``
     - RW
     - 0x1
     - bit 0 ``ERASE`` (1 erase a failing half, 0 count it only and demap it
       as read); bit 1 ``INVERT`` (write 1 to request one frame with inverted
       parity, reads 1 until the core has taken the set that carries it).
       Writing 0 withdraws a request that no transfer has carried yet.
   * - 0x018
     - ``STATUS2``
     - RO
     - 0
     - failing halves read from the store, per lane: XI in 7:0, XQ 15:8,
       YI 23:16, YQ 31:24

Writing ``COMMIT`` copies ``NSCALE`` and ``PRIOR`` to the core as one table set
(see Table sets in the specification). A commit made while ``BUSY`` is high is
held and sent after the transfer in flight, with the register values at that
time. ``BUSY`` falls when the core has taken the set, which can take up to
eight periods while both sets are in use.

``ERASE`` belongs to the table set like ``NSCALE`` and ``PRIOR``: it goes to
the core with every transfer and a frame is read on its feedback pass with the
``ERASE`` of its first pass's set (see Store parity and erasure in the
specification). ``INVERT`` goes only with the transfer of the next commit. The
core writes the first frame that starts with that set with both parity bits of
every word inverted, so that all 64 words of that frame fail in both halves on
its feedback read, and then drops the request. ``INVERT`` reads 0 again once
the core has taken the set, up to three ``pclk`` cycles before ``BUSY`` falls.
A 1 written after that transfer was launched is a request of its own and stays
for the next commit. Bits 31:2 of ``STORE_CTRL`` read 0 and ignore writes.

The status registers are a snapshot of the core's counters, renewed
continuously across the status handshake and at most 14 ``pclk`` cycles old
when read. The counters reset with the core. While ``rst_n`` is low the status
registers keep the last snapshot from before the reset.

.. list-table::
   :header-rows: 1

   * - Counter
     - Counts
     - Width
   * - ``FRAMES``
     - first-pass frames started
     - 16, wraps
   * - ``MISSED``
     - stored frames overwritten before their feedback pass
     - 8, holds at 255
   * - ``DISCARDED``
     - a priori frames discarded
     - 8, holds at 255
   * - ``SOF_ERRORS``
     - beats discarded or start-of-frame flags ignored, on either input
     - 8, holds at 255
   * - ``STATUS2`` fields
     - halves of the lane that failed the parity check on a feedback read,
       up to two a cycle
     - 8 each, hold at 255

``CURRENT_SET`` is the table set used by new first-pass frames, and
``CONFIGURED`` is 1 once the core has taken a set after its reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - APB write to ``NSCALE`` or ``PRIOR`` while a transfer is in flight
     - The transfer carries the values copied when it was launched. The new
       values go with the next commit.
   * - Commit while both table sets are in use
     - The core takes the set when the older one falls free. ``BUSY`` stays
       high until then.
   * - Two commits before the core has taken the first set
     - The core may take both. The later replaces the earlier before either
       becomes current.
   * - A priori frame arrives for a frame whose feedback slot has started
       with an earlier copy
     - Not possible under rule 3. A second frame with the same number is used
       only if its stored frame still waits. A copy that is not used is
       discarded and counted in ``DISCARDED`` once it is complete and that pass
       has ended.
   * - A priori frame written while the other de-interleaver half is read by
       a feedback slot
     - Free. Halves are separate.
   * - Store write and read
     - One access a cycle, at edge 2 after the issue. Never both.
   * - Interleaver bank read and write in one cycle
     - Only in different halves, or at different addresses in the first beat
       of a frame. The read returns the earlier frame's data.
   * - ``dec_ext_ready`` low
     - The buffer holds up to 18 beats. The read-out pauses, the next slot
       waits and ``eq_ready`` falls. No beat is lost or reordered.
   * - Core reset in mid-frame
     - In-flight beats, stored frames and buffered beats are dropped. The
       first frame after reset starts at the next ``eq_sof``.
   * - Core reset during a table transfer
     - The transfer completes or is repeated with the same held data. After
       release the core requests the current values.
   * - APB reset during a table transfer
     - The request falls. The core takes the held data only while it still
       sees the request, and the data do not change until the handshake is
       idle on both sides.
   * - ``INVERT`` written and ``COMMIT`` while ``BUSY``
     - The commit is held, and the transfer launched after the one in flight
       carries ``INVERT`` with the register values at its launch. ``INVERT``
       reads 1 until the core has taken that transfer.
   * - ``ERASE`` changed between a frame's two passes
     - The frame is read with the ``ERASE`` of its first pass's set. The new
       value acts on frames that start after its set has become current.
   * - Failing read in the last beat of a feedback slot, then a decoder stall
     - Counted once. The event does not repeat while the lane's stages hold.
   * - Failing read in the last beat of a feedback slot, then a core reset
     - Counted once before the reset clears the counts, and never after it.
   * - Core reset with ``INVERT`` taken by the core and not yet used
     - The request is dropped, and no frame is written with inverted parity.
   * - APB reset alone with ``INVERT`` pending
     - ``STORE_CTRL`` returns to 0x1. A request not yet sent is dropped. A set
       that the core has already taken keeps its request, and exactly one
       frame is written with inverted parity. A transfer in flight is taken or
       not as for any table transfer.
   * - A frame with failing halves whose feedback pass is missed
     - The frame is never read, so nothing is checked or counted for it.
       ``MISSED`` counts it as for any frame.
   * - Two flipped bits in one half
     - Not detected. The half is demapped as read and not counted.

Partition signals
-----------------

Every signal between partitions leaves a register and enters a register, but
for ``core_rst``, which the exchange also uses to close its decoder-side ports
directly, so that they fall at the same edge as ``eq_ready``. The edges are
counted after the issue edge of the beat that the signal belongs to
(see Pipeline and latency in the specification). The exchange takes the core
reset as ``core_rst``, active high and synchronous, from a register of the
top. The lanes hold no state that needs a reset and have no reset port.

Top to lanes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Edge
     - Meaning
   * - ``in_data``
     - 32
     - 0
     - the lane's slice of ``eq_data``, straight from the port
   * - ``ctl_valid``
     - 1
     - 0
     - a beat is issued
   * - ``ctl_pass``
     - 1
     - 0
     - 0 first pass (write the store, zero a priori), 1 feedback (read the
       store)
   * - ``ctl_addr``
     - 9
     - 0
     - store slot in 8:6, beat in 5:0
   * - ``ctl_set``
     - 1
     - 0
     - table set of the beat
   * - ``tbl_scale0``, ``tbl_scale1``
     - 8 each
     - static
     - the lane's noise scale in each set
   * - ``tbl_prior0``, ``tbl_prior1``
     - 32 each
     - static
     - the prior penalties in each set
   * - ``tbl_store0``, ``tbl_store1``
     - 2 each
     - static
     - ``ERASE`` in bit 0 and ``INVERT`` in bit 1 of each set

The lane registers ``in_data`` at edge 0 in every cycle and the control at
edge 1. A set's table values are stable from one edge before the first issue
that uses it until eight edges after the last, and the lane registers them at
most three times before their use at edge 5.

``INVERT`` is the one exception to static tables. The top clears a set's
``INVERT`` at edge 1 of the first first-pass beat issued with that set (beat 0
of the frame), and the lane takes the bit for the whole frame from its table
register at edge 1 of that beat.

Lanes to top
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Edge
     - Meaning
   * - ``store_error``
     - 2
     - 3
     - the low (bit 0) or high (bit 1) half of a feedback read failed its
       parity check

``store_error`` leaves a register on the lane's free-running clock that the
check feeds only in the cycle of a valid feedback beat. It is high for exactly
one cycle for each failing half and low otherwise. It does not stay high while
the lane's stages hold, and it is known from the second edge after the issue
control is known, so after a core reset or a scan shift. The top adds 0 to 2
events a lane in every cycle without further conditions.

No port of the slice changes in release 3.0, and the latency of 13 cycles and
the throughput of two samples a dimension a cycle stay as they were.

Lanes and exchange
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Edge
     - Meaning
   * - ``ext_data`` (lane out)
     - 60
     - 9
     - extrinsic groups of the lane's four samples
   * - ``apr_data`` (lane in)
     - 60
     - 3
     - a priori groups, registered by the lane at edge 4; the lane uses zeros
       in a first pass

Top and exchange
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``rd_valid``, ``rd_half``, ``rd_beat``
     - to exchange
     - 1, 1, 6
     - 0
     - feedback issue: read de-interleaver half ``rd_half`` at ``A_b(rd_beat)``;
       after beat 63 the half is free
   * - ``wr_valid``, ``wr_half``, ``wr_beat``, ``wr_frame``, ``wr_pass``
     - to exchange
     - 1, 1, 6, 3, 1
     - 9
     - write the lanes' groups of this issue into interleaver half ``wr_half``
   * - ``apr_drop``
     - to exchange
     - 2
     - any
     - free de-interleaver half ``h`` without reading it (a discarded frame)
   * - ``half_ok``
     - to top
     - 2
     - any
     - a slot may start filling interleaver half ``h`` (the start rule)
   * - ``apr_full``
     - to top
     - 2
     - any
     - de-interleaver half ``h`` holds a complete frame
   * - ``apr_frame``
     - to top
     - 6
     - any
     - frame number held in half 0 (2:0) and half 1 (5:3)
   * - ``apr_start``
     - to top
     - 2
     - any
     - pulse: a frame's first beat was accepted into half ``h``
   * - ``apr_stray``
     - to top
     - 1
     - any
     - pulse: an a priori beat was discarded or its start of frame ignored

The top connects ``lane_ext_data`` and ``lane_apr_data`` (240 bits each, lane
``d`` in bits ``60d+59:60d``) between the lanes and the exchange, and the
exchange drives the ``dec_ext`` and ``dec_apr`` ports directly. Interleaver
halves are filled alternately from half 0 after a core reset, and the top
names the half in ``wr_half``. The exchange picks any free de-interleaver half
for a new a priori frame and reports it by ``apr_start``.

Scan
~~~~

Every partition has ``scan_en``, ``scan_mode``, ``scan_in[3:0]`` and
``scan_out[3:0]``. Lane ``d`` takes top chains ``4d`` to ``4d+3``, the exchange
chains 16 to 19, and the top's own chains are 20 to 23 in ``clk`` and 24 in
``pclk``. Clock gates pass the clock while ``scan_en`` or ``scan_mode`` is
high.
