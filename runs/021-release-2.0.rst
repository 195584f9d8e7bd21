Release 2.0
===========

Release 2.0 is the slice in both revisions with one layout per level built
at 833 ps and signed off at both grades. Each attempt below is a fresh clone
of one commit with the lock beside it, a ``build`` link to an empty folder
under /var/cache, and ``make signoff RELEASE=1``.

First attempt, 789c89d
----------------------

The run took 72 minutes (4,335 s). All eight configurations ended SIGNOFF
PASS with the release bars, the record check included, and their figures
equalled the working tree's recorded runs to the last digit; every GDS
equalled the working tree's (lane 7e4d0a2e..., exchange d84b8bad..., slice
base 54903409..., reduced 1f612c69...).

::

    SIGNOFF PASS lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS exchange: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lane-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS exchange-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS slice-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS slice-reduced: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS slice-1200-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS slice-1200-reduced: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make checks`` passed 22 of 23 and failed ``check-identity-bad``::

    identity: FAIL layer 20/0 touches (36.346,28.435;36.446,28.535) in dmp_lane, choose a free spot
    identity: FAIL check could not run, 1 faults

The bad input's box on the lane's M2 touched the wiring of the lane built
at 833 ps, so the check stopped before it compared. Since the checks step
failed, the reduced revision's layout, scan, clock skew and flat timing
checks, the floorplan checks and the hand-off did not run. The passed
checks included flat timing and clock skew of the base revision at both
periods and latency at both periods.

Fixes: the box now stands over the store SRAM ``u_sram_lo`` at (4.7, 22.0)
um, where the macro's obstruction keeps the router off M2 in any layout of
the lane, and the check failed on it as it must (commit 092b5cc). A test of
``make all`` in the working tree then stopped make at the hand-off step: a
``foreach`` over the twelve SDC reading checks spanned two recipe lines. The
checks now stand one per line, and ``make all`` built both hand-off folders,
its 24 SDC readings passing (commit d174e0b).

Release run, d174e0b
--------------------

A fresh clone of d174e0b ran ``make signoff RELEASE=1`` in 81 minutes
(4,868 s), beside a CI run in another clone. Every step ended with exit 0:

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

``make checks`` passed 23 of 23 with the base revision, and the reduced
revision's layout, scan, clock skew and flat timing checks passed, each
period-dependent one at 941 and 833 ps:

::

    timing: PASS flat timing of base, setup and hold in both modes at SS and FF at 941 833 ps
    timing: PASS flat timing of reduced, setup and hold in both modes at SS and FF at 941 833 ps
    skew: PASS clock skew of base, group means within 25 ps at SS FF at 941 833 ps
    skew: PASS clock skew of reduced, group means within 25 ps at SS FF at 941 833 ps
    latency: PASS 2 cases of latency
    checks: 23 passed, 0 failed

The slice's floorplan check passed in both revisions, the second
feedthrough stage's 512 registers inside their strip. Every figure of the
eight reports equalled the recorded runs' (runs record "Closure at 833
ps"), and every GDS equalled the working tree's. Step times: layouts 38,
66 and 539 s; partition runs 1,852 to 2,046 s; slice runs 2,356 to 2,471
s; checks 1,879 s; hand-off 284 s.

CI (``bash .ci/run`` with an empty ``HOME``) in a clean clone of 42c8711,
alone on the machine, passed 24 of 24 steps in 16.6 minutes (995 s); beside
the release run it had taken 21.7 minutes on d174e0b, also passing.

The hand-off step read each of the 24 SDC files (three levels, two modes,
two grades, two revisions) alone on its level's hand-off netlist and SS
parasitics, and all passed. Its files and their checksums (the first 16
hex digits of SHA-256; the folders' ``SHA256SUMS`` hold them whole). The
partitions' ``shift`` files are the same at both grades, since a partition's
``shift`` constraints take no figure from the core period; the slice's
differ in the bound of its crossings.

.. list-table::
   :header-rows: 1

   * - File
     - base
     - reduced
   * - ``dmp_exchange.gds``
     - d84b8badb0fe27ae
     - same
   * - ``dmp_exchange.v``
     - c024fffa79e3d5ca
     - same
   * - ``dmp_lane.gds``
     - 7e4d0a2e74ed1e78
     - same
   * - ``dmp_lane.v``
     - ec8d250cab58a874
     - same
   * - ``dmp_slice.gds``
     - 54903409bb5ee988
     - 1f612c6989e3f45b
   * - ``dmp_slice.v``
     - ab752f2f444d61d4
     - 6dd8f070834cdec3
   * - ``exchange.func.833ps.sdc``
     - f762272715107fd6
     - same
   * - ``exchange.func.941ps.sdc``
     - 8dead0ac8bd47ef3
     - same
   * - ``exchange.lef``
     - 0f837a5ed9d52a19
     - same
   * - ``exchange.shift.833ps.sdc``
     - 66dea78d3498bd8a
     - same
   * - ``exchange.shift.941ps.sdc``
     - 66dea78d3498bd8a
     - same
   * - ``exchange.spef``
     - 06f7f463432aaa3c
     - same
   * - ``exchange_ff.lib``
     - c91d9c542249756a
     - same
   * - ``exchange_ff_clock.txt``
     - 5245c249536b068b
     - same
   * - ``exchange_ss.lib``
     - 3fb2df32e9d54dac
     - same
   * - ``exchange_ss_clock.txt``
     - e63db6ff1d1052da
     - same
   * - ``exchange_tt.lib``
     - dc77798c98f11ed0
     - same
   * - ``exchange_tt_clock.txt``
     - cd3450011cb74f17
     - same
   * - ``lane.func.833ps.sdc``
     - d7a096eb634aebd0
     - same
   * - ``lane.func.941ps.sdc``
     - 911ea10342b651b2
     - same
   * - ``lane.lef``
     - 79835e666bda197f
     - same
   * - ``lane.shift.833ps.sdc``
     - 6cb10bab7c03cc29
     - same
   * - ``lane.shift.941ps.sdc``
     - 6cb10bab7c03cc29
     - same
   * - ``lane.spef``
     - b379fc808359e582
     - same
   * - ``lane_ff.lib``
     - 8c6e5d6b9799ea1f
     - same
   * - ``lane_ff_clock.txt``
     - e67302a06d2def31
     - same
   * - ``lane_ss.lib``
     - 80fbdad3479241cc
     - same
   * - ``lane_ss_clock.txt``
     - 89baffff939dc78d
     - same
   * - ``lane_tt.lib``
     - 9dd004569fe97054
     - same
   * - ``lane_tt_clock.txt``
     - a2ef7b8ea52afb9e
     - same
   * - ``slice.func.833ps.sdc``
     - 9747d0df59007bb1
     - 42f32c7c78ae968e
   * - ``slice.func.941ps.sdc``
     - 6cb6e6ea282a47a1
     - 0133f85901eb2cdd
   * - ``slice.lef``
     - f2ecbf9c6fb221bf
     - 138e0a117c6a456d
   * - ``slice.shift.833ps.sdc``
     - 25990e4e56d203d3
     - 28c9a22207094d15
   * - ``slice.shift.941ps.sdc``
     - b1d0d8680504704b
     - 7317cd3fe559b838
   * - ``slice.spef``
     - 650786cd2bc6dd3c
     - 72b82b7d675cd5be
   * - ``slice_ff.lib``
     - dc7b27dd7ae01bf4
     - 002daa40d86aaa30
   * - ``slice_ff_clock.txt``
     - 5f7a836de0d7d8e3
     - bec91111d859e8b9
   * - ``slice_ss.lib``
     - 0db7826acae0c5a7
     - f0e746dc7c138fec
   * - ``slice_ss_clock.txt``
     - e6b1b03926d91660
     - 85e956db01951d9c
   * - ``slice_tt.lib``
     - b1700f1dbd26fc02
     - 848934ff4586fa8b
   * - ``slice_tt_clock.txt``
     - e81d62924b494c7f
     - 11dd80ae7801cf49
