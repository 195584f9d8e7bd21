The -16 rule in the RTL and budgets as shares of the period
===========================================================

This record covers the main line's preparation for the 1.2 GHz grade
(specification, Port budgets). Three changes went in, and every level was
rebuilt from them at 941 ps and signed off in whole runs with ``--record``.

- The change of release 1.2, an a priori LLR of -16 read as -15, is now RTL
  in ``dmp_demap_engine`` at one point per LLR ahead of the feedback mux,
  with release 1.2's model and bench. The lane's ``[[fault]]``
  (``tests/cases/faults/apriori_minus16_taken_out.patch``) takes it out
  again, and the bench fails: the ``prior_change`` run's burst frame of -16
  LLRs gives other extrinsic LLRs. The ECO's configurations, patch, script,
  make include and start check left the main line.
- The bench holds ``rst_n`` for the longer of 54 ``clk`` and 5 ``pclk``
  cycles, plus the half cycle (single resets) or 0.15 ns (the sweep) that it
  already added. At 833 ps it held 45.4 ns before. A rest that would be
  negative stops the run with BENCH FAIL; a copy of the bench with the APB
  minimum raised to 60 ns stopped ``reset_sweep`` so at 833 ps.
- Every boundary budget is a share of the core period, read from
  ``CORE_PERIOD_PS``. At 941 ps the shares give within 0.7 ps of the old
  figures, each no easier.

Bench
-----

``make sim`` at both periods, twelve runs each in the simulator, all passed.
The reset runs printed:

::

    941 ps: core reset held for 50.964 ns, minimum 50.814 ns   (reset_sweep)
            core reset held for 51.285 ns, minimum 50.814 ns   (core_reset, three resets)
            core reset held for 58.539 ns, minimum 50.814 ns   (core_reset, in test mode)
    833 ps: core reset held for 50.150 ns, minimum 50.000 ns   (reset_sweep)
            core reset held for 50.417 ns, minimum 50.000 ns   (core_reset, three resets)
            core reset held for 56.839 ns, minimum 50.000 ns   (core_reset, in test mode)
            APB reset held for 50.050 ns and 50.100 ns, minimum 50.000 ns

In a clean clone, sign-off's bench check of ``lane-1200``, ``exchange-1200``
and ``slice-1200-base`` passed all twelve runs at 833 ps (the runs applied
0.834 ns, within 1%), beside lock and design. Sign-off's twelve runs took
31.7 to 33.9 s of wall time together at 833 ps in that CI run, and 36.6 s at
941 ps in the release run below, within its 40 s aim. CI in a clean clone
passed 21 of 21 steps in 13.9 minutes, with the design comparison below.

Sign-off at 941 ps
------------------

Whole runs of ``lane``, ``exchange`` and both slice revisions in the working
tree, with ``--record``, ended SIGNOFF PASS. The lane's fault was caught.

::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS exchange: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS slice-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS slice-reduced: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Level
     - Setup / hold (ps), release 1.2
     - Setup / hold (ps), now
     - Worst setup path now
     - IR drop now
     - Power now
   * - lane
     - +94.8 / +6.2
     - +87.7 / +8.4
     - ``scale[2]`` to ``g_engine[0].u_engine.scaled[7]``
     - 0.26%
     - 20.4 mW
   * - exchange
     - +82.4 / +5.6
     - +78.6 / +4.7
     - ``core_rst`` to ``dec_ext_valid``, between 300.2 and 425.4 ps
     - 0.31%
     - 105.5 mW
   * - slice, base
     - +54.7 / +8.4
     - +90.9 / +11.2
     - ``ft_stage2_q[296]`` to ``ft_out[296]``
     - 2.22%
     - 202.9 mW
   * - slice, reduced
     - +79.4 / +8.1
     - +39.3 / +10.7
     - ``eq_sof`` to ``u_sequencer.first_beat_q[1]``
     - 2.08%
     - 203.7 mW

The slice figures are those of the second pair of runs, after the hold fix
below. The lane's setup moved with its new synthesis, on the same
scale-to-carry path. The base slice's old worst path, ``scan_in[2]`` into
lane XI, is no longer the worst. The reduced revision lost 40 ps of setup
against release 1.2: its top is laid out again from the new netlist and lane
views, and its worst paths are the equalizer inputs into the sequencer and
the feedthrough outputs. Its clock arrivals at the port registers spread to
45.9 ps at SS against sign-off's limit of 47.05 ps, the closest of any
level. These are the margins that the 1.2 GHz grade's closure starts from
(runs record "Placement at 833 ps").

Every timing, power and IR figure is an estimate, since the SRAM and register
file have typical views only. The base slice's IR drop rose from 2.01% to
2.22% of its 2.5% limit. With the grade's macro power at 941/833 times the
specification's, the base slice has little margin left at 1.2 GHz.

Hold at the feedthrough inputs
------------------------------

With the first pair of slice runs, ``make checks`` passed (flat timing of the
base revision +87.7 ps setup, +6.2 ps hold), but flat timing of the reduced
revision failed hold at FF in both modes:

::

    timing: FAIL func FF: worst hold slack -2.2 ps     ft_in[18] to ft_stage1_q[18], through port_buffer_781 and hold7525
    timing: FAIL shift FF: worst hold slack -0.6 ps

Sign-off, which times the top by the partitions' views, read +2.7 ps on the
same revision, and the repair on routed wires had left 6 ps. The input
budgets count from the mean clock arrival at the registers. Flat timing
takes that mean over the partitions' registers too (193.0 ps at FF, against
211.1 ps at the top's own), so a feedthrough input reads 4.9 ps less hold
there. The top's repair on routed wires now keeps 12 ps of hold
(``eco_hold_margin``), which covers that offset and the 3.3 ps between the
repair's figure and sign-off's.

.. list-table::
   :header-rows: 1

   * - Revision
     - Sign-off hold at FF, before / after
     - Flat hold at FF, before / after
     - Top's cells, before / after
   * - base
     - +8.6 / +11.2 ps
     - +6.2 / +6.2 ps (inside lane XI)
     - 14,052 / 14,289
   * - reduced
     - +2.7 / +10.7 ps
     - -2.2 / +6.2 ps
     - 15,566 / 16,086

The check's bad case for partition identity also had to move: its box on M2
of the lane at (36.0, 30.0) touched the new lane's wiring, so the bad input
stopped before comparing. The box now stands at (36.346, 28.435), clear of
M2 by 20 nm.

From a fresh clone
------------------

A fresh clone of commit 2dd3b4b, with the locked limits beside it, ran
``make signoff RELEASE=1`` in 48 minutes on 15 cores. Every level was rebuilt
from the RTL and signed off with the release bars, and the record check held
each run within 2% of ``runs/signoff.csv``.

::

    signoff: lane SIGNOFF PASS (release)            lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff: exchange SIGNOFF PASS (release)        exchange: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: slice-base SIGNOFF PASS (release)      slice-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: slice-reduced SIGNOFF PASS (release)   slice-reduced: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    checks: 21 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - lane and exchange, synthesis to GDS and views, side by side
     - 28 s / 51 s
     - built
   * - sign-off of the lane / the exchange, beside the slice layouts
     - 1,318 s / 1,275 s
     - PASS / PASS
   * - sign-off of slice base / reduced, beside ``make checks`` and the
       reduced revision's checks
     - 1,356 s / 1,297 s; 952 s
     - PASS / PASS; 21 of 21, and layout, scan, clock skew and flat timing
       of the reduced revision
   * - hand-off of both revisions
     - 131 s
     - built, 12 hand-off SDC files pass

Its figures equal the working tree's runs above, and its GDS equal the
working tree's builds:

::

    0050fa39675123e7c4d93ec3705b563bde23b2ce55631c783deb903b6771bd38  dmp_lane.gds (both revisions)
    245cc31630c2dd39507a93fd5e1b0743f485c662fc3d8f8b26b8d24af0d09b47  dmp_exchange.gds (both revisions)
    57abff21a1562cb902115c65ab33e2c64edad27c7e2799c83b8e8cba7d48ed8d  dmp_slice.gds (base)
    daf73574e814f5d22130524af9cca9b8c6575b5af76df21a1038706694b5c66b  dmp_slice.gds (reduced)

Flat timing read +86.0 / +32.7 ps of setup at SS and +6.2 / +6.2 ps of hold
at FF (base / reduced). The clock means across the partitions spread by
8.8 / 7.5 ps at SS and 6.5 / 8.4 ps at FF, against 25 ps. SLVT is 0.5% of the
slice's 68,850 cells. Channels are 9.9 to 10.2 um, and ``make
check-release-pins`` found the die and every pin of release 1.0 in both
revisions.

After that run, ``make check-designs`` was added: it holds each
``designs/NAME-1200.json`` to its base with only the period of ``clk``
changed, and fails on a lane description that lacks the base's last bench
run. It runs in CI and among ``make checks``, which now has 23 targets; the
fresh-clone run above had the 21 before it. All 23 passed in the working
tree on the same layouts.

A mistake on the way
--------------------

The first path-class report on the routed lane at 833 ps went through the
stage stamps, which carry the period, and rebuilt the main line's lane and
exchange at 833 ps while their sign-off runs read them. Both runs were
stopped, the levels were rebuilt at 941 ps to the same DEF checksums as
before (``45651fe9`` lane, ``e6287ec5`` exchange), and the runs were started
again. The class report now reads a database without rebuilding it.

Not checked
-----------

The 1200 configurations ran lock, design, bench and ``--early`` only; their
whole runs belong to the grade's closure. DRC ran on sign-off's sample of
windows. The two mutant survivors of release 1.0 remain.
