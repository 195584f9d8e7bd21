Release 3.1
===========

Release 3.1 is release 3.0 with the repairs of runs record "Release 3.0
repairs": the pick at the decoder's deadline, ``INVERT`` written again
during a transfer, the status crossing under a core reset, the exchange's
budgets toward the sequencer, and the lanes on the corrected locked limits.
This record gives what the sign-off runs of those layouts found and changed
on the way: the bench's compilation time, a miss of the project's flat
timing check, and the order of the sign-off target's steps. Then the
release run from a fresh clone.

The bench's compilation
-----------------------

Release 3.0's slice runs had not ended 65 minutes after they started, and
the partition runs on the working tree had passed 7 to 11 checks after an
hour.
Most of the time went into the C++ compilation of the bench, which sign-off
builds for its bench, coverage, mutant, gate-level and activity runs of each
configuration. The compiler had inlined the reference model's frame
functions into the bench's monitor and unrolled their loops there (one
function of 428,000 lines, 44 MB of C++ in all), and every test into one
coroutine of 96,000 lines.

The model's frame and beat functions and the bench's random and frame functions
now carry the metacomment ``no_inline_task``, and each test runs in an
initial process of its own that the test sequence starts and waits for. The
random state passes from the sequence to the test and back, so that a test
draws what it drew in the sequence's own process. In a scratch build with
sign-off's command line and four jobs, the functions alone took the
compilation to 584 s, and both changes to 80 s (11 MB of C++). The project's
simulator gave the same twelve logs and the same frames wrap log, line for
line, as before. Sign-off's compiler keeps one random state for all
processes, so there the tests now draw in another order than in release 3.0,
and sign-off's runs see other random cases; its twelve plusarg runs passed in
the scratch build at 941 ps, and every bench item of the runs below passed.
The partition runs then took 1,689 to 1,817 s on the working tree, four side
by side.

The working tree's runs of the first layouts
--------------------------------------------

``make signoff RECORD=1`` on the working tree at 4044e7a ran the partitions
and then the slices of the layouts of c054196. All eight configurations
ended SIGNOFF PASS:

::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS exchange: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lane-1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS exchange-1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS slice-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS slice-reduced: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS slice-1200-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS slice-1200-reduced: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slices' setup slack at 833 ps was +4.9 ps (base) and +19.5 ps
(reduced). ``make checks`` beside the slice runs passed 25 of 27 and failed
two:

- ``check-scan`` found ``build/signoff/slice-base/layout/final.v`` missing:
  the slice run beside it had emptied its folder. The project's checks read
  the slices' sign-off netlists and parasitics, so the sign-off target now
  runs them after the slice runs, beside the hand-off.
- ``check-flat-timing`` failed the base revision at 833 ps, SS, in
  ``func``: ``eq_valid`` into ``u_tables.current_set`` at -7.2 ps, where the
  slice's sign-off run had read +4.9 ps on the same path.

The flat timing's reference
---------------------------

Both timers count the port budgets from the register whose clock arrives,
midway between its early and late arrival, at the mean over the registers.
Sign-off and the flow see the top's registers only; the flat check sees the
partitions' registers as well. A session of the flat check's inputs, at SS
and 833 ps:

.. list-table::
   :header-rows: 1

   * - Registers
     - Mean, midway
     - Reference
     - Early / late at the reference
   * - the top's (1,531)
     - 329.9 ps
     - ``ft_stage2_q[15]``
     - 308.0 / 351.8 ps
   * - all (15,721)
     - 335.3 ps
     - a register of lane YQ
     - 306.7 / 363.9 ps

The lanes' means lie at 329.8 to 332.3 ps and the exchange's at 343.1 ps, so
the mean moves by 5.4 ps; the register chosen flat sits behind the lane's
own tree, whose early and late arrivals lie further apart, and arrives late
12.1 ps after the top's reference. Every input of ``clk`` therefore has
12.1 ps less flat than in the top's view.

The slice's repair on routed wires now lengthens every maximum input delay
of ``clk`` by 15 ps, repairs setup and hold if anything then misses, routes
the changes and reads the constraints back as given (specification,
Closure). The 15 ps are the 12.1 ps measured and 2.9 ps in hand. In the
flow at 833 ps:

.. list-table::
   :header-rows: 1

   * - Revision
     - Under the margin, before
     - Under the margin, after
     - Final setup / hold
     - Cells
   * - base
     - -9.0 ps
     - +4.9 ps
     - +7.0 / +12.1 ps
     - 20,583 (+35)
   * - reduced
     - -0.7 ps
     - +10.8 ps
     - +25.8 / +11.6 ps
     - 20,126 (+12)

The slice's GDS is now afbaa31f... (base) and 724af7a6... (reduced); the
lane's is 0b2f5533..., release 3.0's, and the exchange's c2cf62fd...,
unchanged. The four slice runs of the new layouts, four side by side with
``--record`` on the working tree at 1f72448, took 2,358 s and all ended
SIGNOFF PASS (29 passed), recorded in f927f21. Their main figures:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS
     - Hold at FF
     - Power
     - Worst drop (VDD)
   * - ``slice-base``, 941 ps
     - +83.3 ps
     - +9.4 ps
     - 169.220 mW
     - 1.40%
   * - ``slice-reduced``, 941 ps
     - +84.4 ps
     - +10.4 ps
     - 169.534 mW
     - 1.58%
   * - ``slice-1200-base``, 833 ps
     - +20.3 ps
     - +9.4 ps
     - 191.287 mW
     - 1.58%
   * - ``slice-1200-reduced``, 833 ps
     - +25.2 ps
     - +10.4 ps
     - 191.641 mW
     - 1.79%

The flat timing check then passed the base revision at both grades, with
+18.0 ps of setup at 833 ps, SS.

Release run, f927f21
--------------------

A fresh clone of f927f21, with the lock of release 3.1 beside it and a
``build`` link to an empty folder under /var/cache, ran ``make signoff
RELEASE=1`` from 17:21 UTC in 5,595 s. Every step ended with exit 0, and
all eight configurations passed with the release bars, record checks
included:

::

    signoff: lane-layout ended with exit 0 after 26 s
    signoff: exchange-layout ended with exit 0 after 49 s
    signoff: slice-layouts ended with exit 0 after 543 s
    signoff: signoff-lane-1200 ended with exit 0 after 1501 s
    signoff: signoff-exchange-1200 ended with exit 0 after 1599 s
    signoff: signoff-lane ended with exit 0 after 1607 s
    signoff: signoff-exchange ended with exit 0 after 1614 s
    signoff: signoff-slice-1200-reduced ended with exit 0 after 2022 s
    signoff: signoff-slice-reduced ended with exit 0 after 2047 s
    signoff: signoff-slice-base ended with exit 0 after 2130 s
    signoff: signoff-slice-1200-base ended with exit 0 after 2186 s
    signoff: handoff ended with exit 0 after 240 s
    signoff: checks ended with exit 0 after 1745 s

    SIGNOFF PASS lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS exchange: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lane-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS exchange-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS slice-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS slice-reduced: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS slice-1200-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS slice-1200-reduced: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure of the eight reports equalled the working tree's recorded runs,
all but the simulations' wall times. The goals check of the three 1200
configurations passed with the power goals: 19.236 mW a lane (at most
20.4), 94.767 mW in the exchange (at most 105.4) and 191.287 / 191.641 mW a
slice (at most 204.1). Every GDS and netlist of the clone equals the
working tree's (lane ``finish.gds`` 0b2f5533..., exchange c2cf62fd...,
slice base afbaa31f..., reduced 724af7a6...).

``make checks`` passed 27 of 27 after the slice runs, and the FRAMES wrap
run, the reduced revision's layout, scan, clock skew and flat timing checks
and both floorplan checks passed:

::

    checks: 27 passed, 0 failed
    timing: PASS flat timing of base, setup and hold in both modes at SS and FF at 941 833 ps
    timing: PASS flat timing of reduced, setup and hold in both modes at SS and FF at 941 833 ps
    skew: PASS clock skew of base, group means within 25 ps at SS FF at 941 833 ps
    skew: PASS clock skew of reduced, group means within 25 ps at SS FF at 941 833 ps
    budget: PASS the top's part of base within the exchange's shares at 941 833 ps
    identity: PASS dmp_lane, dmp_exchange identical in both revisions and their own GDS
    latency: PASS 2 cases of latency
    vt: ok   all levels (4 x lane, 1 x exchange, 1 x slice): SLVT 3.7% of 71529 cells (limit 35%)

Flat setup at SS reads +77.2 / +18.0 ps (base, 941 / 833 ps) and +86.2 /
+27.0 ps (reduced), and flat hold at FF +5.1 and +5.2 ps. The top's part at
the exchange's pins in the base revision is 41.9 / 49.4 / 58.6% at 941 ps
and 47.4 / 55.8 / 66.2% at 833 ps, of shares of 50 / 60 / 70%.
The release run's ``make checks`` ran at the default 833 ps; ``make checks
CORE_PERIOD_PS=941`` on the working tree's identical layouts, after the
release run, passed 27 of 27 as well (1,022 s).
``make checks`` runs the budget check on the base revision only; a run of
``make SLICE_REVISION=reduced check-partition-budgets`` on the working
tree's identical reduced layout read 42.9 / 49.4 / 60.1% at 833 ps and
passed at both grades.

The hand-off of both revisions read each of the 24 SDC files alone on its
level's hand-off netlist and SS parasitics, and all passed; both folders'
files, reports aside, equal the working tree's hand-off. The first 16 hex
digits of SHA-256 (the folders' ``SHA256SUMS`` hold them whole):

.. list-table::
   :header-rows: 1

   * - File
     - base
     - reduced
   * - ``dmp_lane.gds``
     - 0b2f5533b93d0471
     - 0b2f5533b93d0471
   * - ``dmp_exchange.gds``
     - c2cf62fd170a394a
     - c2cf62fd170a394a
   * - ``dmp_slice.gds``
     - afbaa31f49d69c2a
     - 724af7a60d47925e
   * - ``dmp_lane.v``
     - 52b174d4b7e90cd7
     - 52b174d4b7e90cd7
   * - ``dmp_exchange.v``
     - d938cf24f141959a
     - d938cf24f141959a
   * - ``dmp_slice.v``
     - f108c37c06ae0ec1
     - 6f0557eba8daf708

CI (``bash .ci/run`` with no ``HOME``) in a clean clone of 9962497, beside
the release run, passed 29 of 29 steps in 761 s; ci-function, the slice's
bench, coverage and mutant checks, no longer takes most of it.

Mutants
-------

Every run met its mutant bars. In sign-off's draw the lane caught 30 of 30
and 20 of 20 at both grades, the exchange 28 of 30 and 20 of 20, and each
slice run 27 of 30 and 20 of 20. The exchange's two survivors and two of the
slice's are release 2.1's (runs record "Release 2.1"): the clock of
``u_interleave.gen_bank[0].u_bank.u_write_gate`` inverted,
``unsent[half] <= START_UNSENT_LIMIT`` stuck at 1, a stage gate's test
enable stuck at 0 and a store SRAM gate's enable stuck at 1. The third
survivor in the slice is new in this draw:

.. list-table::
   :header-rows: 1

   * - Run
     - Mutant
     - Why no port shows it
   * - slice
     - ``issue_first`` inverted at ``u_tables`` (``dmp_slice.sv``, the
       first beat of an issue)
     - The table sets then clear a set's ``INVERT`` at the second beat of
       the first frame that uses it, in place of the first. Each lane takes
       the request into that frame at its first beat (``frame_start`` in
       ``dmp_lane``), and the other beats of a first pass follow it in the
       same first-pass slot, with no load of the current set and no issue of
       another frame of that set between them. This rests on reading the
       RTL; no proof was run.

The design and the draw are unchanged. For the third survivor the bench's
checks bound into the design (``tb/checks``, run by ``make sim`` and in CI)
now hold that a set's ``INVERT`` is clear after the edge that issues the
first beat of a first pass that uses it. On a scratch copy of the RTL with
``issue_first`` inverted, ``make sim`` failed the run
``+test=eq_errors,store_parity,invert_held +seed=7`` with "INVERT of set 1
still set after the first beat of its first frame" and passed the other 11;
on the RTL as it is all 12 pass. Sign-off's bench refuses bound checkers,
so the mutant still survives in sign-off's draw.

What was not done
-----------------

- The flat timing's input margin is a fixed 15 ps from the first layout's
  12.1 ps; the flow does not compute the flat reference itself, and a layout
  whose partitions' trees move further would need the figure again.
- The exchange keeps +3.9 ps of hold at FF in sign-off, the thinnest margin
  of the release.
- The flow's maximum delays from the exchange's status pins cut the hold
  paths there in the top's repair, so hold on them rests on sign-off alone.
- The pick's registered membership and the crossings' held data are checked
  by assertions in the simulator's bench runs only; sign-off's bench refuses
  bound checkers, and no proof was run.
