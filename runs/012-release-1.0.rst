Release 1.0
===========

Release 1.0 is commit bfa7f31. A fresh clone of it, with the locked limits
beside it, ran ``make signoff RELEASE=1``. That rebuilt every level of both
revisions from the RTL, ran ``signoff run --release`` on the lane, the
exchange and both revisions of the slice, ran the project's checks on the
signed-off layouts and built the hand-off of both revisions. Everything
passed, in 61 minutes on 15 cores.

::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS exchange: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS slice-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS slice-reduced: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    checks: 19 passed, 0 failed

What the release adds
---------------------

The two revisions' merged GDS are now compared partition by partition
(``make check-identity``). The lane and the exchange are XORed layer by
layer, between the revisions and against their own GDS, and the placements of
the four lanes and the exchange are compared. The bad input, the base GDS with
one 0.1 um box on M2 in ``dmp_lane``, fails on layer 20/0 as it must.

::

    identity: ok   dmp_lane base and own: 47 layers, 4012657 and 4012657 shapes, of them 330185 and 330185 texts, no difference
    identity: ok   dmp_exchange reduced and own: 47 layers, 11002619 and 11002619 shapes, of them 929158 and 929158 texts, no difference
    identity: PASS dmp_lane, dmp_exchange identical in both revisions and their own GDS

The constraints source a procedure of the sign-off command that refers the
port budgets to the mean clock arrival. The hand-off SDC is now written by
mode from the routed database's timing session with the three corners
loaded, so every reference is resolved to ``-reference_pin`` on a register
clock pin. Each hand-off SDC is then read alone, where only SDC commands
exist, and in OpenSTA on the level's hand-off netlist and SS parasitics. The
project's own constraints fail this check, since they source a file.

The views step now runs at the slice too, and writes parasitics by corner
beside the timing views. ``make`` builds the hand-off of both revisions and
copies the reports of sign-off runs made of the current files, and
``make signoff`` runs the partitions' sign-off beside the slice layouts and
the two revisions' sign-off beside each other.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - lane and exchange, synthesis to GDS and views, side by side
     - 48 s
     - built
   * - sign-off of the lane / the exchange, beside the slice layouts
     - 1,101 s / 1,327 s
     - PASS / PASS
   * - slice base then reduced, synthesis to GDS and views
     - 307 s
     - built
   * - sign-off of slice base / reduced, side by side
     - 1,155 s / 1,106 s
     - PASS / PASS
   * - ``make checks`` and the reduced revision's checks
     - 991 s
     - 19 of 19; layout, scan, clock skew and flat timing pass
   * - hand-off of both revisions
     - 157 s
     - 12 hand-off SDC files pass, 90 files a revision

Figures
-------

The release run's figures equal those of the runs in record "Outline goals
and scan order" in every figure but the testbench's run time, and the
layouts are the same files (the GDS checksums below match those runs'
inputs).

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
     - IR drop
     - Power
     - Testbench runs
   * - lane
     - +69.6 ps
     - +3.7 ps
     - 0.19%
     - 20.3 mW
     - 33.9 s
   * - exchange
     - +72.3 ps
     - +5.4 ps
     - 0.31%
     - 105.5 mW
     - 36.1 s
   * - slice, base
     - +26.1 ps
     - +6.2 ps
     - 1.99%
     - 201.7 mW
     - 38.2 s
   * - slice, reduced
     - +34.5 ps
     - +11.5 ps
     - 2.09%
     - 202.1 mW
     - 32.8 s

Flat timing on the slice read setup +21.5 / +38.3 ps and hold +4.1 / +4.1 ps
(base / reduced), and the clock means lay within 11.4 / 17.2 ps at SS and
12.0 / 6.0 ps at FF. Read alone on the hand-off netlists and the flow's own
SS parasitics, the hand-off SDC gives a worst setup of 63.7 ps (lane), 72.4
ps (exchange), 23.3 ps (slice base) and 25.0 ps (slice reduced). That is
within 0.1 ps of sign-off's figure for the exchange and 2.8 to 9.5 ps under
it for the others, since sign-off extracts the layout again and times it its
own way.

Hand-off checksums
------------------

The views are the same files in both revisions but for the slice's. The
reports' checksums change from run to run, since the reports hold run times.

::

    8deba9d9a715d8e4832f0bf61737cbdc0f156cf33eb37dd0619155a6766ee899  base/dmp_exchange.gds
    750a547c966fe3e25653ffbbfd8b4580970d5fb4b0fbf8c6e9d22d32fbb23c31  base/dmp_exchange.v
    8cc2925ea2620681cf04355a4c12a4bf324f8630a815d5681000762f81bd117a  base/dmp_lane.gds
    2da106394341d855217fec83e5f0248430ad44d073d0eb51b93f5de35f08440c  base/dmp_lane.v
    589fc0a4af59b514eb9fb77c6daa441e6159c587496ca63fc1016dfc4a7f0dec  base/dmp_slice.gds
    8161816600160ddd1778b89b2aaae31445d3483f9394f421033ce60a0c224ace  base/dmp_slice.v
    97fdf7b406a7d409ccb255abc2f8acfeeb238f287dbe8443478d657bf29ac515  base/exchange.func.sdc
    271f5a76be6282e0cb47f693d46686e10acf3afd45d531c3f1477333e6eacbbe  base/exchange.lef
    803de0ee3276206021823f602eef79dbbf068f7e7397ecdd24a8ce5cf4a43177  base/exchange.shift.sdc
    a81ec7948ce5ce9fbeb876d228e3a318aad43860b2d75fc640db1ca6c1d84807  base/exchange_ff.lib
    bc221d8e3abc7cb6b3df43d6eade8f99b9ca4a23e1e316121482706b71769ae3  base/exchange_ff.spef
    6fc92dd4c6bcd1055ceab95d3b116841af770d1b7c11fe5db9dc39128cbf3be4  base/exchange_ff_clock.txt
    d1d30ab1b6dbf12d07ab0d1c3ab107a817f909837f5338f451af5f551fe6f447  base/exchange_ss.lib
    f0898921d7b709fc8fc801b4273ed13e919189aafdd01841bcf9102b21265837  base/exchange_ss.spef
    5feb8e217ce1dd00faf669ec3fb53a3b1379e9ebb9b6e7d21e1ab985c4bb5109  base/exchange_ss_clock.txt
    d4f4d714987a703dff79a464f9f87fa44caabfae2d94f2d46b304693b5824666  base/exchange_tt.lib
    78fb1689f114c954494ef5db663629cde13c1da67ee4c455b08ec8b0984aea42  base/exchange_tt.spef
    48d3ef65ca1a551a0735ec01fc1867393b2d5f161cc024aa7df04d59019f1059  base/exchange_tt_clock.txt
    800c545820ca5d85add77e805555d7ace0cba0763c7b98436381e22895d3b776  base/lane.func.sdc
    f4d750d3ee72a347e5fa2270bca9278732b91d986bce149b194670d9affddcd2  base/lane.lef
    0122fb66ea41af4b781dd1bbe78f817a222bf883bb8c77f9064fdaebded7b6be  base/lane.shift.sdc
    993c3ccfc759f4314f3dc141ca63980c84dcba2f029acb4340fd15937e8b9cfe  base/lane_ff.lib
    01fed42d0f5a0c4f4b1ee5ff5bef10104c0adba7f8426f99bd952a2b8f75b67b  base/lane_ff.spef
    85bd05a0735fbcf124dbe3ab75ab1314d14d2e6f59e6a8b0d00b010baa7650fc  base/lane_ff_clock.txt
    677cf2aead9d67f94a9773e3d8185e5bdfb773c7fcf8f34bc852ed12a8d9d81b  base/lane_ss.lib
    e870e7e7bba1a877b44b92c10628c7437ba30f33c592c38b06146a899caa79d0  base/lane_ss.spef
    2195917c74f4fb62dea61fe595fa34c7533d441fef7006105defebb0f254f1c7  base/lane_ss_clock.txt
    6f9c21236bcedb30697aa0b48050e0373aab1b6df98186e742ddc58837de730d  base/lane_tt.lib
    726385872ad31daa00b645cbb1b63f9866728939e3fe93b81abaf4b314433ade  base/lane_tt.spef
    a69b2d9101cb841a5245193c81cd153cdff1d4f971101b9729afdcb6b8b3ccb6  base/lane_tt_clock.txt
    62147f9a3158c0b6aacd33276294c75a2582cb8a9f8bd553290b8f399c291310  base/slice.func.sdc
    f2ecbf9c6fb221bfca3bc55623d635ac061904f31c6e12bd7eb5cce2fe197284  base/slice.lef
    6a2119bbdc2c1ad38bead6a6a5d43a33fc8f407ac3cae4d4850a4be44db38f22  base/slice.shift.sdc
    132bb20558433aeb2caab923215a5e07ff9d2f436ce9b51aa279585129319d41  base/slice_ff.lib
    0bc9d4cf6b41993d21b14627584d6c68f12e7875f2c132f276085ea72d8ef20f  base/slice_ff.spef
    f69fbb1e59f3b859aba027d0fee73e9b37a7b100eabf7d96d52c9e9c8b976e2e  base/slice_ff_clock.txt
    912bcafb3fb9e3110ef52b9ffcebf925ac63795306bd21aa5538c266e0bf97c8  base/slice_ss.lib
    0bc9d4cf6b41993d21b14627584d6c68f12e7875f2c132f276085ea72d8ef20f  base/slice_ss.spef
    3f1bea9978885a302cd56c056d572946ecb72bcc11817a2928d9a638e55699ff  base/slice_ss_clock.txt
    6720d42a1d6b0a7738ce34c063323676624d9bbc9177766847260276637a70d2  base/slice_tt.lib
    0bc9d4cf6b41993d21b14627584d6c68f12e7875f2c132f276085ea72d8ef20f  base/slice_tt.spef
    f915ef97ccc1b394f353b2e95f0f912beb1c9a5e985e162832cc082183fac74a  base/slice_tt_clock.txt
    3e50d98bb13b008e37f41fe3b38b423902d1bc373e6565e967cc8e462a72b7a0  reduced/dmp_slice.gds
    e6813487e4a757116cade29a94947c7c436fcf488585e12cbe94fefe42e38ad6  reduced/dmp_slice.v
    b042c660d4191c29d9e26f9cd1844615d393c43ab43a70b57a038a06c3f5b394  reduced/slice.func.sdc
    138e0a117c6a456dc1ec3c0973a1ffe62d72f68897fcf508ab219df65a778547  reduced/slice.lef
    28b4caf51d6067e284c1fde8ff2fc9ae6930d045ea734636a6e341c447e342d4  reduced/slice.shift.sdc
    9b37281c317b086e53c0281c48da4b2876bffba7fef9bd0d696c17fd5849e60b  reduced/slice_ff.lib
    3c3f3dc568d1a5916adf6ad0df38e6b54658f4f23e2e3d2977462db7e8904e05  reduced/slice_ff.spef
    f82b5e7e70046eb642f24eb41ea343439bdb1b67787dbb7ee46416466defa75f  reduced/slice_ff_clock.txt
    a7cc7b7fe32fccfed604204de34009d0036a7dfc80239bdf7fa42cc794e7c1d6  reduced/slice_ss.lib
    69c152e2ac8f804c097312686db6e5667b73c15556f14b90d22e38b90c611b90  reduced/slice_ss.spef
    2840db5fb787e3e8a8c5ce25c5c6573f05a75b5f54421f69a56f4b85af1a4d73  reduced/slice_ss_clock.txt
    752642911bae052c123b88ea3d8bce65d9c0a035e2340438920ba86b83ed1f7c  reduced/slice_tt.lib
    f3c4c270b65d37563caac16cbbf50f7449fa497e4e5e7c45c1f8455fb4b76fb9  reduced/slice_tt.spef
    0c9b469d81e0da5e636d2d931726a8459c5f0afa14bc78c3fff52300b32d37bf  reduced/slice_tt_clock.txt

A rehearsal of the same run on commit 03d2764, in a clone without the locked
limits beside it, gave the same verdicts, figures and checksums, with the
lock check not applicable.

Not checked
-----------

- DRC runs on a sample of each die's windows (lane 36 of 56, exchange 36 of
  135, slice 106 of 528 and 99 of 495), as sign-off draws them.
- Every timing, power and IR figure is an estimate, since the SRAM and the
  register file have typical views only.
- The identity check keeps the layout's hierarchy in its XOR. On the lane's
  fault cases it gave the same result as a flat XOR, which was not run on
  the exchange. Two files whose shapes are cut differently but cover the
  same area pass, with a note.
- The hand-off SDC is read at SS only, and only on the flow's extraction.
- The clock files count late arrivals with the constraints' 5% derate,
  while the timing views' clock tree paths carry none.
- The FRAMES counter's wrap at 65,536 is not simulated, and the lane's clock
  gate and the exchange's 15-beat term still leave a mutant each.
