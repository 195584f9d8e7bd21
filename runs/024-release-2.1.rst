Release 2.1
===========

Release 2.1 is release 2.0 with a clock gate in front of every macro clock
pin, which brings the 1.2 GHz grade within release 2.0's power at 1.0625
GHz. The run below is a fresh clone of one commit with the lock beside it, a
``build`` link to an empty folder under /var/cache, and ``make signoff
RELEASE=1``.

Release run, 74c2098
--------------------

A fresh clone of 74c2098 ran ``make signoff RELEASE=1`` in 77 minutes
(4,633 s). Every step ended with exit 0:

::

    signoff: lane SIGNOFF PASS (release)
    signoff: exchange SIGNOFF PASS (release)
    signoff: slice-base SIGNOFF PASS (release)
    signoff: slice-reduced SIGNOFF PASS (release)
    signoff: lane-1200 SIGNOFF PASS (release)
    signoff: exchange-1200 SIGNOFF PASS (release)
    signoff: slice-1200-base SIGNOFF PASS (release)
    signoff: slice-1200-reduced SIGNOFF PASS (release)

    SIGNOFF PASS lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS exchange: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lane-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS exchange-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS slice-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS slice-reduced: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS slice-1200-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS slice-1200-reduced: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The goals check of the three 1200 configurations passed with the power
goals: 18.922 mW a lane (at most 20.4), 95.267 mW in the exchange (at most
105.4) and 190.273 / 190.526 mW a slice (at most 204.1). The record check
passed in every run, and every figure of the eight reports equalled the
working tree's recorded runs to the last digit (runs record "Macro clock
gates"). Every GDS equalled the working tree's (lane 41ba514c..., exchange
2f5691d8..., slice base 9bd74a67..., reduced f7ab2d4e...).

``make checks`` passed 24 of 24 with the base revision, and the reduced
revision's layout, scan, clock skew and flat timing checks and both
floorplan checks passed, each period-dependent one at 941 and 833 ps:

::

    timing: PASS flat timing of base, setup and hold in both modes at SS and FF at 941 833 ps
    timing: PASS flat timing of reduced, setup and hold in both modes at SS and FF at 941 833 ps
    skew: PASS clock skew of base, group means within 25 ps at SS FF at 941 833 ps
    skew: PASS clock skew of reduced, group means within 25 ps at SS FF at 941 833 ps
    latency: PASS 2 cases of latency
    checks: 24 passed, 0 failed

Step times: layouts 35, 61 and 409 s; partition runs 1,816 to 1,945 s;
slice runs 2,226 to 2,364 s; checks 1,758 s; hand-off 262 s.

Mutants
-------

Every run met its mutant bars, and four mutants survive in the draw of
this release. None is removed by a change to the design, and the locked
bench is not changed.

.. list-table::
   :header-rows: 1

   * - Run
     - Mutant
     - Why the bench cannot see it
   * - slice
     - ``u_lane_yi.g_stage[2].u_gate.test_enable`` stuck at 0 at the stage
       gate of stage 6
     - A stage gate's test enable matters only while ``scan_en`` or
       ``scan_mode`` is high, and no port shows the stage registers then
       (specification, Clocks, resets and modes).
   * - slice
     - ``u_lane_xi.u_store.u_hi_gate.enable`` stuck at 1
     - It holds the store SRAM's gate open, so the SRAM is clocked at every
       edge, as in release 2.0. The SRAM model holds its output and
       contents on an edge without ``ce_in``, so only power changes.
   * - exchange
     - the clock of ``u_interleave.gen_bank[0].u_bank.u_write_gate``
       inverted
     - The bank then writes at the falling edge, half a cycle later, the
       same word and address that its registers hold for the whole cycle.
       No read of a word falls between its write and the next rising edge,
       since a half of the interleaver is read only once it is full.
   * - exchange
     - ``unsent[half] <= START_UNSENT_LIMIT`` stuck at 1 in the slot start
       rule
     - The 15-beat term never binds in this read-out (release 1.0).

Hand-off
--------

The hand-off step read each of the 24 SDC files (three levels, two modes,
two grades, two revisions) alone on its level's hand-off netlist and SS
parasitics, and all passed. Its files and their checksums (the first 16
hex digits of SHA-256; the folders' ``SHA256SUMS`` hold them whole):

.. list-table::
   :header-rows: 1

   * - File
     - base
     - reduced
   * - ``dmp_exchange.gds``
     - 2f5691d8b896968b
     - same
   * - ``dmp_exchange.v``
     - 6397a68088ca22ef
     - same
   * - ``dmp_lane.gds``
     - 41ba514c78902a78
     - same
   * - ``dmp_lane.v``
     - 33ff4d1aba37af9c
     - same
   * - ``dmp_slice.gds``
     - 9bd74a67003556c9
     - f7ab2d4e2ca59571
   * - ``dmp_slice.v``
     - 807e548678bacc8b
     - e0f0484cfcaffd25
   * - ``exchange.func.833ps.sdc``
     - 5c1fc117194180bf
     - same
   * - ``exchange.func.941ps.sdc``
     - b691b19c86325875
     - same
   * - ``exchange.lef``
     - d40467fece10d53a
     - same
   * - ``exchange.shift.833ps.sdc``
     - 5cdae6c01708c306
     - same
   * - ``exchange.shift.941ps.sdc``
     - 5cdae6c01708c306
     - same
   * - ``exchange.spef``
     - d4ef26a7e4e4e0fa
     - same
   * - ``exchange_ff.lib``
     - 4480e5a5eefc0ff6
     - same
   * - ``exchange_ff_clock.txt``
     - 1c1ea44339d86455
     - same
   * - ``exchange_ss.lib``
     - fcd80cc6a74b362d
     - same
   * - ``exchange_ss_clock.txt``
     - 87f2921b12b35c9c
     - same
   * - ``exchange_tt.lib``
     - aabc04fcf2f95e76
     - same
   * - ``exchange_tt_clock.txt``
     - 1190ac470e1099be
     - same
   * - ``lane.func.833ps.sdc``
     - bbff8a06b17a7a84
     - same
   * - ``lane.func.941ps.sdc``
     - c2d2d2746f3111e5
     - same
   * - ``lane.lef``
     - 41738b5ef7ff2faf
     - same
   * - ``lane.shift.833ps.sdc``
     - dd0d42626b9e5bab
     - same
   * - ``lane.shift.941ps.sdc``
     - dd0d42626b9e5bab
     - same
   * - ``lane.spef``
     - 833d45665474cc60
     - same
   * - ``lane_ff.lib``
     - 21d1c06e622b4076
     - same
   * - ``lane_ff_clock.txt``
     - 4622a69448d50918
     - same
   * - ``lane_ss.lib``
     - 5e7f255e5e79ecbb
     - same
   * - ``lane_ss_clock.txt``
     - 64a75e6be072318b
     - same
   * - ``lane_tt.lib``
     - ac63d2afce0b4834
     - same
   * - ``lane_tt_clock.txt``
     - 5f606802fcc05f95
     - same
   * - ``slice.func.833ps.sdc``
     - dd0e791a40195618
     - 919ddfcd877034df
   * - ``slice.func.941ps.sdc``
     - e8d4bc9b73459fcd
     - 5131a47738f9fbb4
   * - ``slice.lef``
     - f2ecbf9c6fb221bf
     - 138e0a117c6a456d
   * - ``slice.shift.833ps.sdc``
     - 650665ef8c3b9880
     - e721a04685b9fe40
   * - ``slice.shift.941ps.sdc``
     - 19fe2cce199fa284
     - 8b5182f85dabd402
   * - ``slice.spef``
     - 5d1bccc54decdf5e
     - 786a24846d6a1c8f
   * - ``slice_ff.lib``
     - 1bfda6d5289f8209
     - d2d8cf34ed669c91
   * - ``slice_ff_clock.txt``
     - 0da0bc2851edc3a9
     - 941b96195da6be5a
   * - ``slice_ss.lib``
     - f63b6d5454d21c28
     - 6584be0192b24041
   * - ``slice_ss_clock.txt``
     - 3784888c7a848470
     - 96024fc173b21d45
   * - ``slice_tt.lib``
     - a675daec3b4db371
     - 7975e7cece4b02e0
   * - ``slice_tt_clock.txt``
     - eacfbcb05ec0ae83
     - 688f94d36891b275

Each folder also holds the sign-off reports of both grades under
``reports/``. Each folder's ``SHA256SUMS`` lists 134 files (135 with
itself, which it does not list).

CI (``bash .ci/run`` with an empty ``HOME``) in a clean clone of 7558311,
alone on the machine, passed 25 of 25 steps in 15.9 minutes (952 s). On
daa3cc0, beside two slice sign-off runs and the project's checks, it had
passed the same steps in 19.1 minutes.
