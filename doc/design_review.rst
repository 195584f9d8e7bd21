Design review
=============

The plan was reviewed before any design work, from the requirements and the
plan alone, and a second set of cases was raised later from the same two
documents. Each row gives the failing case, its severity, the fix now in the
specification and the test or run that covers it. Where the cover is not built
yet, the row says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - With a 12-cycle write pipeline, two slots that wait for their half to
       be read out take 140 cycles (1.83 samples per dimension per cycle).
       Starting at 128 instead lets a decoder stall of 76 cycles overwrite 13
       unsent beats.
     - serious
     - An output buffer ahead of ``dec_ext``, and a slot starts only when the
       unsent beats of its half fit in the buffer. The buffer is 18 beats,
       derived in the specification (Output buffer and slot start rule) from
       the 13-edge write pipeline, the three-edge status latency and three
       beats in flight.
     - Testbench run ``stalls`` (``dec_ext_ready`` low for 1, 13 and 100
       cycles at every phase of the read-out), checked beat for beat; the
       workload run's ``samples_per_cycle`` figure, at least 1.98.
   * - R2
     - Moving the die's lower-left corner up by 12.4 um moves every track and
       row, so west and east pins and reused lanes land off their old places.
     - serious
     - The reduced revision keeps the base coordinates and builds rows and
       tracks from the base origin with explicit offsets.
     - ``make check-pins`` compares the two revisions' die, rows, tracks,
       pins and partition places, and fails on its bad case, a pin moved by
       one track. Tracks within one pitch above the reduced south edge are
       left out of the comparison.
   * - R3
     - The eight banks draw 48 mW in the exchange's area, so the top's drop
       over the exchange is about 2.8% against a 2% top share.
     - serious
     - The budget is 2.5% for the top and 0.5% inside each partition, and the
       top's straps are denser over the exchange.
     - Sign-off's ir check on each level, the top fed at the bumps: lane
       0.18%, exchange 0.31%, top 1.95% (runs record "IR drop and partition
       clocks").
   * - R4
     - After a core reset alone, ``eq_ready`` rises before the configuration
       has crossed from ``pclk``, so the first frame uses reset tables.
     - serious
     - The core requests the configuration on release and keeps ``eq_ready``
       low and the sequencer idle until it has arrived.
     - Testbench run ``core_reset``: non-default tables, core reset in
       mid-traffic, a beat offered in the first cycle after release, first
       frame checked against the model with the programmed tables.
   * - R5
     - ``rst_n`` falling between edges leaves the registered readies high at
       the next edge, and the beat counted by the neighbour is discarded.
     - minor
     - Replaced by case S2 below: the readies fall from a register two edges
       after the synchronizer, and the logic behind them resets one edge
       later, so a beat accepted before the ports close is dropped with the
       pipeline rather than taken into logic in reset.
     - Testbench run ``core_reset``: ``rst_n`` falls between edges with
       ``eq_valid`` and ``dec_apr_valid`` high; the readies and
       ``dec_ext_valid`` are low from the third edge on, and no accepted beat
       produces output.
   * - R6
     - The lane stack of 143 um does not fit above the reserved band of a
       155 um die with pin clearance.
     - minor
     - The height is derived from the stack plus 5 um clearance north and
       south (about 166 um), and fixed at RTL freeze from measured areas.
     - The CI floorplan check holds every partition and every west, north
       and east pin above the band. The outline derived again from the
       routed partitions is 326.8 x 153.6 um (runs record "Outline goals and
       scan order"), and the slice's whole sign-off passes on it.
   * - R7
     - A table change between a frame's first and feedback pass gives one
       sample LLRs from two tables.
     - minor
     - Two table sets with a tag per stored frame; a further change waits
       until no stored frame uses the older set.
     - Testbench run ``prior_change``: the prior changes between a frame's two
       passes, both checked with the frame's own set.
   * - R8
     - The a priori read must lead the store read by the difference of their
       latencies, and a feedback slot is known only one cycle ahead.
     - minor
     - Both paths start at the same issue edge and reach the metric stage
       together, so no lead is needed (Pipeline and latency).
     - Testbench run ``eq_errors``: ``eq_valid`` gaps just before the end of
       a first-pass slot, with the feedback LLRs checked against the model.
   * - R9
     - The SRAM views are typical only, so a 5% derate understates their
       access and fails the sdc check.
     - minor
     - A 10% cell derate on the SRAM instances in both modes and 240 ps of
       access in the budgets.
     - Sign-off's sdc check in every early run, on every level, and its
       slack and sdc checks in the whole runs of every level (runs record
       "IR drop and partition clocks").

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - A decoder whose output waits for ``dec_apr_ready`` lowers
       ``dec_ext_ready`` while both de-interleaver halves are full, and the
       feedback slot that would free one cannot start. Nothing moves again.
     - serious
     - Interface rule 1: ``dec_ext_ready`` never waits for
       ``dec_apr_ready``. No finite buffer in the slice can avoid the loop
       otherwise.
     - Testbench run ``coupled``: a decoder model that couples its ports
       within rule 1 runs without deadlock.
   * - S2
     - A reset gate that asserts asynchronously changes ``eq_ready``,
       ``dec_apr_ready`` and ``dec_ext_valid`` inside the neighbours' setup
       window.
     - serious
     - Both edges of each reset are synchronized. The port gate is a clock
       register, and the logic behind it resets one edge later.
     - Testbench run ``core_reset`` (as R5). Timing of the gate registers is
       covered by the port budgets.
   * - S3
     - After a core reset alone, the decoder returns old frames whose 3-bit
       numbers match new ones, and their LLRs are paired with new samples.
     - serious
     - Interface rule 2: the decoder discards every frame of the slice while
       ``rst_n`` is low, and ``rst_n`` stays low until it has.
     - Testbench run ``core_reset``: the decoder model flushes its frames
       during the reset, and every frame after it is checked.
   * - S4
     - A core reset in mid-frame shifts every later frame if the slot simply
       counts 64 beats.
     - serious
     - After a core reset each input accepts and discards beats until its
       next start of frame (Equalizer input, Decoder a priori input).
     - Testbench run ``core_reset``: the sources continue in mid-frame after
       release.
   * - S5
     - Resetting the demapper clears the feedthrough bus of two other blocks.
     - minor
     - The 1,024 feedthrough flops have no reset and no clock gate.
     - Every testbench run checks ``ft_out`` against ``ft_in`` two cycles
       earlier, through every reset.
   * - S6
     - An APB reset clears the configuration request and its held data while
       the core may still load them.
     - serious
     - The held data registers have no reset and load only while request and
       acknowledge are both idle.
     - Testbench run ``reset_sweep``: APB and core resets in each cycle of a
       transfer; the core's tables are then the old or the new set, never a
       mix.

Review of the ECO plan
----------------------

The plan of releases 1.1 (spare cells) and 1.2 (an a priori LLR of -16 read
as -15, as a metal-only ECO) was read before its work started, and five
faults were fixed in the plan. The ECO's own covers (E1 to E3) run from
release 1.2's commit, 40ab731. From release 2.0 the change is ordinary RTL,
and the lane's ``[[fault]]`` that takes it out fails the bench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Cover
   * - E1
     - A change made in place rebuilds release 1.1's database from the new
       RTL, so the ECO has no true start.
     - serious
     - Release 1.1's RTL, bench and scripts stay as they are. The change is
       a patch in ``eco/`` that make applies to a copy of the sources, and
       the ECO script patches the rebuilt routed lane.
     - ``make check-eco-start``: the rebuilt lane, exchange and top GDS of
       the release 1.2 run equal release 1.1's hand-off checksums (runs
       record "Release 1.2").
   * - E2
     - A change written at each use of an LLR gives three patch sites per
       LLR, more gates than the lane's spares hold.
     - serious
     - The RTL reads the LLR once, ahead of every register that holds it
       (specification, A priori LLR of -16), so the ECO patches exactly
       there: four spare cells per LLR.
     - Sign-off of the ECO lane: ``equiv`` against the resynthesised
       patched RTL and ``rtl`` pass, register by register.
   * - E3
     - A thirteenth bench run breaks sign-off's bench rules.
     - minor
     - The bench keeps its twelve runs, and an existing feedback run takes a
       burst of -16 LLRs.
     - The ECO lane's ``[[fault]]`` with the change taken out fails the
       bench.
   * - E4
     - A release with a pending item contradicts the release bars.
     - serious
     - A target missed after three attempts stays pending, and the README
       then says that the release is not signed off.
     - The README's statement matches the verdicts of the release 1.2 run.
   * - E5
     - The kit has no 2:1 mux cell, so a spare mix that names one can't be
       placed.
     - minor
     - The mix names only kit cells, and a mux takes an AO21, a NAND and an
       inverter (specification, Spare cells).
     - ``make floorplan-check-LEVEL`` counts each cluster's cells against the
       mix of the flow.

Review of the 1.2 GHz grade
---------------------------

The plan for a 1.2 GHz grade, one layout per level closed at 833 ps and
signed off at both grades on the same files, was read before its work
started, and five faults were fixed in the plan (G1 to G5). A read of the
landed starting point against the grade's limits found two more (G6 and
G7), and the closure found one more in the floorplan (G8).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Cover
   * - G1
     - The starting point counted the lane, the exchange and the feedthrough
       only. The slice's worst path, ``scan_in[2]`` into lane XI in ``func``
       under a fixed 470 ps, ends at -53.3 ps at 833 ps, the flat worst path
       between -7 and -61 ps, and one-period crossing and reset bounds lose
       the whole 108 ps.
     - serious
     - The starting point names every class, and the ``func`` scan budgets
       are half a period at the top and their share in the partitions
       (specification, Port budgets).
     - Runs record "Placement at 833 ps": the worst path of each class at
       each level placed at 833 ps, and flat timing of the main line's
       slice at 941 and at 833 ps.
   * - G2
     - The exchange's ``core_rst`` to ``dec_ext_frame[2]`` path, one SLVT
       gate between budgets of 300 and 425 ps, ends at -25.6 ps at 833 ps,
       and no Vt swap is left.
     - serious
     - Every partition port that faces the top or the other partition takes
       its share of the top-level path, so the window follows the period
       (162.6 ps at 833 ps).
     - Timing of ``exchange-1200`` and flat timing of ``slice-1200`` in both
       revisions. Until the grade's closure, the record's port-to-port class
       at the exchange placed at 833 ps.
   * - G3
     - The bench held ``rst_n`` for 54.5 core cycles (45.4 ns at 833 ps,
       under the 50 ns minimum), and its reset sweep waited a negative
       delay at 833 ps.
     - serious
     - Each reset is held for the specification's minimum at the period that
       the bench runs, the longer of 54 ``clk`` and 5 ``pclk`` cycles, and a
       negative rest stops the run with BENCH FAIL.
     - Bench runs ``core_reset``, ``apb_reset`` and ``reset_sweep`` at 833 ps
       in the simulator and in the bench check of ``lane-1200`` and
       ``slice-1200``, each printing a core reset of at least 50 ns.
   * - G4
     - The grade's limits kept 4 and 6 mW a macro, the figures at 1.0625
       GHz, so the top's IR drop reads about 0.1% low.
     - minor
     - The grade's locked limits scale the macro power by 941/833 (4.52 and
       6.78 mW).
     - The ``ir`` check of the 1200 configurations, which runs in the
       grade's closure.
   * - G5
     - Release 1.2's commit has no 1200 limits and an older bench, so it
       fails ``lock`` beside the newer lock.
     - minor
     - A release is rebuilt and signed off from its own commit with the
       limits that it carries.
     - The README's release table names each release's commit.
   * - G6
     - Sign-off holds the registers on port paths within 5% of the period of
       their mean. The reduced revision's arrivals spread to 45.9 ps at SS,
       inside 47.05 ps at 941 ps but over 41.65 ps at 833 ps, and the plan
       listed only setup, hold and IR as what changes with the period.
     - serious
     - The top's tree is built at 833 ps, and the closure watches the spread
       in both revisions at both grades.
     - The clocks check of ``slice-1200-base`` and ``slice-1200-reduced``
       (41.65 ps) and of ``slice-base`` and ``slice-reduced`` (47.05 ps), and
       ``make check-clock-skew`` at 941 and 833 ps.
   * - G7
     - The base slice read 2.22% of its 2.5% at 941 ps, and 2.22% times
       1.13 is 2.51%, so the grade's macro power and switching could take
       the top over its share.
     - serious
     - The first whole run at 833 ps measured the drop at the grade's power
       (2.28% base, 2.37% reduced, at the north-west corner), and the top's
       M8 straps stand 10 um apart for each rail where they stood 20
       (specification, Power).
     - The ir check of ``slice-1200-base`` and ``slice-1200-reduced``.
   * - G8
     - The plan put the second feedthrough stage anywhere in the north-east
       region, 150 um wide. Built at 833 ps, a register at the region's west
       side drove its ``ft_out`` pin through seven buffers and missed by 9.9
       ps in the reduced revision, where the study had read -30.4 ps.
     - serious
     - The second stage stands in a strip 18.6 um wide beside the ``ft_out``
       pins (specification, Floorplan of the base revision), and the
       floorplan check holds every second-stage register inside it.
     - The slack check of ``slice-1200-reduced``, flat timing at 833 ps, and
       the floorplan check of both revisions.

Review of power recovery
------------------------

The plan for release 2.1, the 1.2 GHz grade within release 2.0's power at
1.0625 GHz, was read with the landed release 2.0 and its sign-off output at
833 ps before its work started, and three faults were fixed in the plan (P1
to P3). The first build with the macro clock gates found one more (P4).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Cover
   * - P1
     - The tree step took every SRAM and register-file clock pin off its
       net, followed any clock gate back to ``clk`` and hung the pin on a
       copy of a leaf buffer. A gate in ``dmp_sample_store`` or ``dmp_bank``
       would be left with no load, every macro clocked at every edge, the
       power unchanged (22.89, 118.94 and 229.7 mW against 20.4, 105.4 and
       204.1), and the final netlist's macro clock pins unequal to the
       synthesized ones.
     - serious
     - The tree step takes the gate's own clock pin off its net and hangs
       it back on the tree, and leaves the net from the gate to the macro
       alone. Every stage of the lane and the exchange stops where a macro
       clock pin is not driven by its own gate alone.
     - ``check-macro-gates-bad``, in which the stop fails on the placed lane
       with one SRAM clock pin hung on a clock buffer. The equiv and power
       checks of ``lane-1200`` and ``exchange-1200``.
   * - P2
     - The register gates' ICGx1 gives 291 ps transition at SS into a 25 fF
       macro clock pin, over the macro views' 227 ps, and 65.6 ps delay at
       FF against 25.4 ps for the leaf copy. Arriving about 40 ps later at
       FF, the macro clocks would need some 121 and 800 hold buffers in the
       lane and the exchange, against 10 and 42 um2 left below their
       utilization ceilings.
     - serious
     - The macro gate is an ICGx4DC behind its own wrapper
       (``dmp_macro_clock_gate``), and its clock pin hangs one level above
       the leaves (see P4), so the macro clock arrives no later at FF than
       in release 2.0.
     - The electrical and slack checks of ``lane``, ``lane-1200``,
       ``exchange`` and ``exchange-1200``, and ``make macro-pins-LEVEL``
       (arrival and hold at each macro pin at SS and FF), before and after
       in the runs record. The layout check's utilization bands.
   * - P3
     - The plan quoted +27.7 ps as the exchange's bank read path at 833 ps.
       That figure is the port path from ``dec_apr_valid`` to
       ``u_deinterleave.receive_beat[4]``. The read paths have +303.8 ps to
       ``lane_apr_data`` and +427.0 ps to the output buffer, so a gated
       clock balanced toward the read side would aim at the wrong
       constraint.
     - minor
     - The plan quotes the read-path slacks and lets the macro clock move
       earlier, within the +291 ps of setup into the macro pins, never later
       at FF.
     - ``make macro-pins-exchange`` (worst read path at SS), before and
       after in the runs record.
   * - P4
     - Hung where release 2.0's leaf copies were fed, on the input of the
       nearest leaf buffer, the ICGx4DC is slower than the copy that it
       replaces. In the first exchange built with the gates, the macro
       clocks arrived 0.7 to 13.7 ps later at FF than in release 2.0
       (interleaver bank 2, 126.4 against 112.7 ps), and the worst hold into
       the macro pins on the flow's extraction fell from +15.2 to +7.9 ps.
     - serious
     - The gate is fed from the input of the nearest buffer above a leaf,
       one level higher, so that its own delay takes the leaf's place. The
       gated clocks then arrive 0.5 to 19.8 ps earlier at FF in the
       exchange and 11.7 to 14.5 ps earlier in the lane.
     - ``make macro-pins-lane`` and ``make macro-pins-exchange`` at FF,
       against the same report on release 2.0's layouts.

Review of the store parity derivative
-------------------------------------

The plan for release 3.0, parity on every stored word with erasure of a
failing half, was read with the landed release 2.1 before its work started,
and faults D1 to D5 were fixed in the plan. Writing the specification and the
RTL found two more (D6 and D7), and the first layout one (D8).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Cover
   * - D1
     - An erased sample demapped with ``y = 0`` alone keeps the energy term
       ``floor(A^2 s / 32)``. At the reset tables (scale 64, priors 0) and
       zero a priori LLRs its metrics are -2, -18, -50 and -98 and its LLRs
       0, +15 and +15, a confident claim that the amplitude is 1.
     - serious
     - An erased sample is demapped as if its channel value and noise scale
       were both 0, so its metric is ``q - p[m]``. The erase flags travel
       with the samples to the scaling and energy stages.
     - Bench cases with a flipped bit in each half of both SRAMs of every
       lane, at the reset tables and at a workload's tables. A mutant that
       keeps the energy term of an erased sample fails the bench.
   * - D2
     - A parity flag kept on the lane's stage-3 registers, which are clocked
       by a gate on the valid bit and have no reset, stays high through a
       decoder stall. The top would add it in every stall cycle, through a
       core reset, and from an unknown value after power-up or scan shift.
     - serious
     - ``store_error`` is a pulse from a register on the free-running clock,
       fed by the check only in the cycle of a valid feedback beat.
     - Bench cases with a failing last beat followed by a stall and by a
       core reset, each counted once. The four-state reset simulation. A
       mutant that holds ``store_error`` fails the bench.
   * - D3
     - A standing ``INVERT`` in the core outlives an APB reset alone, which
       returns ``STORE_CTRL`` to 0x1 while the core keeps its last set. Every
       later frame would fail and ``STATUS2`` would sit at 255.
     - minor
     - ``INVERT`` is a request that acts on one frame and is cleared by the
       core once that frame has started. It reads 1 until the core has
       taken its set.
     - Bench cases for ``INVERT`` (exactly one frame fails, 128 halves a
       lane) and for an APB reset alone with ``INVERT`` pending.
   * - D4
     - The exchange's sign-off runs the slice testbench with the lanes in
       place, but its design and sign-off files named only the 256x32
       model, so its bench would not elaborate.
     - minor
     - The exchange's design and sign-off files take the 256x34 model. Only
       its netlist and GDS are held to release 2.1's checksums.
     - Sign-off of ``exchange`` and ``exchange-1200``. The release record
       compares the exchange's netlist and GDS with release 2.1's.
   * - D5
     - Zeroing the noise scale of an erased sample at the engine's input
       lands on the lane's worst path at 833 ps (``scale[4]`` into
       ``g_engine[2].u_engine.scaled[7]``, +50.9 ps at SS in release 2.1).
     - minor
     - The check zeroes the channel value as it enters the store output
       register, and an erased half takes ``p[m]`` in place of ``c[m]`` at
       the energy stage. The scale path is left as it is.
     - The lane's sign-off slack at both grades, with its worst path named
       in the runs record before and after.
   * - D6
     - The plan gives ``tbl_store0`` and ``tbl_store1`` as static with their
       set, like the scales. ``INVERT`` is cleared by the core once its frame
       has started, while the set is in use, so a lane that read it beat by
       beat would invert the first beat or two of the frame only.
     - serious
     - The top clears a set's ``INVERT`` at edge 1 of the frame's first
       beat, and the lane takes the bit at that beat and holds it for the
       frame's other 63 beats. The interface states this exception to the
       static tables.
     - The ``INVERT`` bench case, in which all 64 words of the frame must
       fail in both halves.
   * - D7
     - After a core reset the core asks for the current register values by
       itself, and that transfer would carry a pending ``INVERT`` without a
       commit, against the rule that it travels with the next ``COMMIT``.
     - minor
     - The configuration crossing sends ``INVERT`` only in a transfer
       launched for a commit, and clears the register's bit when the core
       acknowledges that transfer.
     - Bench cases with ``INVERT`` across a core reset and an APB reset.
   * - D8
     - The plan gave the lane's read path out of an SRAM more than 200 ps
       left after the parity check at 833 ps. The routed lane leaves +150.8
       ps (high SRAM) and +148.6 ps (low) at SS, since the 17-input tree,
       the erase gate and the 16-bit fan-out of each half took about 295 ps
       of release 2.1's +445 ps.
     - minor
     - None needed, since the path still has more slack than the lane's
       worst path (+45.1 ps). The figure in the plan is corrected by the
       runs record.
     - ``make macro-pins-lane`` at SS (worst output setup), in runs record
       "Store parity derivative".
