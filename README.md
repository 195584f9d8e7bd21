# Catbird-DMP demapper slice

The slice is one of the 64 iterative PAS-64QAM soft demappers of a 1.6T
coherent DSP. It demaps the four real dimensions of one dual-polarization
carrier, each an 8-PAM symbol, in a first pass and again with the FEC
decoder's a priori LLRs, and interleaves the 5-bit extrinsic LLRs toward the
decoder. It is built in ASAP7 as four hardened lane partitions, one exchange
partition with eight register-file banks, and a top with the APB3 register
file, the frame sequencer and a 512-bit feedthrough. Every level is built
once, at 833 ps, and the same layouts are signed off at two grades: 941 ps
(1.0625 GHz, the 130 GBd chip) and 833 ps (1.2 GHz, the 150 GBd chip), at
SS, 0.63 V, 100 C. Every SRAM and register-file clock is gated by its
macro's own enable, so the 1.2 GHz grade draws no more than release 2.0 did
at 1.0625 GHz. From release 3.0 every stored sample word carries parity, and
a half-word that fails on its feedback read is erased and counted.

![Slice after routing](doc/images/slice.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review findings are in
[doc/design_review.rst](doc/design_review.rst), and the hand-off is described
in [doc/integration.rst](doc/integration.rst).

## Releases

| Release | Commit | What it is | Record |
|---|---|---|---|
| 1.0 | bfa7f31 | the slice in both revisions, signed off | runs "Release 1.0" |
| 1.1 | a85290b | 1.0 with spare cells in every level | runs "Release 1.1" |
| 1.2 | 40ab731 | 1.1 with an a priori LLR of -16 read as -15, as a metal-only ECO of the lane | runs "Release 1.2" |
| 2.0 | d174e0b | one layout per level built at 833 ps and signed off at 941 and 833 ps, with the -16 rule in the RTL | runs "Release 2.0" |
| 2.1 | 74c2098 | 2.0 with a clock gate in front of every macro clock pin, the 1.2 GHz grade within 2.0's power at 1.0625 GHz | runs "Release 2.1" |
| 3.0 | 0615f6a | the store parity derivative: 256x34 SRAMs in every lane, erasure of a failing half-word and its counts over APB; not signed off, since its slice runs and hand-off did not end | runs "Release 3.0" |

Each release is rebuilt and signed off from its own commit, with the locked
limits that the commit carries: `git checkout COMMIT`, then
`make signoff RELEASE=1`. A release's commit is not signed off beside a newer
lock, whose files it does not hold. Release 2.1, the last one with the
256x32 SRAMs and no parity, is rebuilt in a fresh clone checked out at
74c2098, beside the locked limits of release 2.1: its own
`signoff/*.limits.toml` are copies of them.

## Main line: release 3.0 with its repairs

The main line is release 3.0, the store parity derivative, with three
repairs of the top's RTL and new budgets between the exchange and the
sequencer, in one new layout of the slice (runs record "Release 3.0
repairs"). Each lane stores its samples in two of the kit's
`fakeram7_256x34` SRAMs, every word with the even parity of each half, and a
half that fails on a feedback read is erased and counted (specification,
Store parity and erasure). Against release 3.0:

- The pick at the 64th equalizer handshake takes every a priori frame whose
  last beat transferred at an earlier `clk` edge. Release 3.0 lost a frame
  completed one edge before the pick in the last period before its deadline.
- `INVERT` written again after a transfer that carries it has been launched
  stays set for the next commit, and the status registers keep the snapshot
  from before a core reset while `rst_n` is low.
- The exchange's inputs from the sequencer have 50% of the period, and its
  status outputs 60% (`half_ok`, `apr_full`) and 70% (`apr_frame`,
  `apr_start`, `apr_stray`), from the 122 to 242 um of wire and the
  sequencer's logic that the floorplan gives the top. The slice's flow holds
  the top to what they leave it, and `make check-partition-budgets` times
  the whole paths.
- The lanes' locked limits give a macro power for `fakeram7_256x34` alone,
  so sign-off judges the lanes' power and IR again, and release 3.0's
  stand-in configurations are gone. [signoff/pending](signoff/pending) is
  empty.
- Release 1.2's metal-only ECO files stand in `eco/release-1.2`, outside the
  build and CI. They run at commit 40ab731.

No pin of the slice changes, the lane's layout is release 3.0's byte for
byte, and the latency stays 13 cycles.

The main line's release run (`make signoff RELEASE=1` from a fresh clone) has
not been made yet. A release run records nothing, and its record check holds
every run's main figures to [runs/signoff.csv](runs/signoff.csv), so the new
layouts' figures must first be recorded on the working tree: the partitions by
whole runs with `--record`, then each slice configuration, once those runs
have passed, since a slice counts a partition's power only from a passing run
of the partition's own, and `make signoff RECORD=1` on the working tree runs
them in that order. Whole runs of the four partition configurations on the
working tree had passed 7 to 11 checks each, with no failure, after an hour,
most of it spent compiling the testbench and the gate-level simulations, and
were stopped there. The slices' records and the release run are next, and
until then the main line is not signed off. The figures below come from the
physical flow and the project's own checks on the layouts of c054196 at 833
ps, the slice's setup figure with the exchange's budgets in the flow's view
(runs record "Release 3.0 repairs"), which the later commits do not change.

Figures marked (est.) are estimates. The SRAM and register-file macros have
typical timing views only, so timing at the lane and the exchange rests on
them, and the slice is timed through the partitions' timing views. Power and
IR drop rest on the macros' typical views and on the locked macro power.
Where two figures are given for the slice, the first is the base revision's
and the second the reduced one's.

| Target | Specification | Main line, 1.2 GHz grade (833 ps) | Check |
|---|---|---|---|
| Setup at SS, func | slack >= 0 | the flow's extraction: lane +41.8 ps, exchange +12.0 ps, slice +6.3 / +14.3 ps (est.); sign-off not yet run | the flow's final report |
| Hold at FF | slack >= 0 | the flow's extraction: lane +8.7 ps, exchange +4.0 ps, slice +9.5 / +12.1 ps (est.) | the flow's final report |
| The top's part at the exchange's pins | within the exchange's 50 / 60 / 70% | 47.6 / 55.7 / 66.2% and 42.9 / 49.4 / 60.2% at 833 ps, less at 941 ps | `make check-partition-budgets` |
| Function | every bench run passes, with the three repairs' tests | 12 of 12 runs at 833 and 941 ps in the simulator, with the assertions bound into the crossings and the sequencer | `make sim` |
| A priori deadline | a frame complete one edge before the 64th handshake is picked | `apr_deadline` passes; it fails on release 3.0's RTL | `make sim` |
| Lane GDS in both revisions | identical, and release 3.0's | `finish.gds` 0b2f5533... in both, equal to release 3.0's | the flow |

The exchange's `finish.gds` is c2cf62fd..., the slice's own 9003bca8... (base)
and 3250f4a5... (reduced). Release 3.0's sign-off figures, of a different
slice layout and of the exchange at its old budgets, are in runs record
"Release 3.0".

### Closed

- The three repairs each have a test in the bench that fails on release
  3.0's RTL and passes now at 833 and 941 ps (`apr_deadline`,
  `invert_held`, `status_reset`), and `make sim` passes 12 of 12 runs at
  both periods. An assertion bound into both crossings checks that held data
  never change while the other side may take them.
- The exchange's budgets toward the sequencer come from the floorplan's wire
  and the sequencer's gates, the slice's flow holds the top to them, and
  `make check-partition-budgets` passes both revisions at both grades.
- The lanes' pending rows and the stand-in configurations are gone with the
  corrected locked limits.
- The interface and the specification state the outcomes that were open or
  misstated: `INVERT` written 0 or again, its timing against `BUSY`, the age
  of a status read and its value during a core reset, unaligned addresses,
  how long a stored frame waits and when an unused a priori copy is
  counted, and when `dec_apr_ready` follows its rule after a core reset.

### Open

- The main line is not signed off: the whole sign-off runs of its layouts,
  their record in `runs/signoff.csv`, and the release run from a fresh
  clone are still to be made. Until then its timing, power and IR figures
  are the flow's, and release 3.0's sign-off figures do not hold for the
  new slice and exchange.
- Every timing, power and IR figure is an estimate, since the kit's SRAM and
  register file have typical views only.
- The slice's flow holds the top to the exchange's shares by maximum delays
  from or to the exchange's control and status pins. From the status pins
  they cut the hold paths too, so hold there rests on sign-off alone (152.9
  ps in the flow before the cut). The top's part is measured on the flow's
  extraction at SS only: 47.6 / 55.7 / 66.2% of the period at 833 ps in the
  base revision and 42.9 / 49.4 / 60.2% in the reduced one, against shares
  of 50 / 60 / 70%.
- The pick's registered membership is checked by an assertion at every edge
  of the simulator's bench runs (`make sim`, in CI), not by a proof.
  Sign-off's bench refuses checkers bound into the design, so its runs carry
  neither that assertion nor the crossings' held-data checks.
- After a failing last beat and a core reset the bench shows that nothing is
  counted after the reset, not that the event was counted before it.
- Hand-made mutants that survive, as in release 3.0: the top's register of
  the lanes' error pulses without its reset (the pulse is low through any
  core reset), and a core reset that leaves a taken `INVERT` (the core loads
  a set before any frame uses it).
- The lane's read path after the parity check keeps +148.6 ps at 833 ps,
  not the plan's 200 ps (review row D8).
- The tree builder's clock buffer count follows the placement (107 in the
  lane, 142 in release 2.1, 112 in release 2.0), and what drives its
  clustering was not traced further (runs record "Three figures of release
  2.1 traced").
- An extrinsic LLR does not depend on its own a priori LLR, so a -16 shows
  only through the sample's other LLRs.
- The top's spare clusters lie in its channels and strips; the three grid
  cells over the exchange's middle have none. DRC runs on a sample of each
  die's windows, as sign-off draws them.

The records under [runs/](runs/) give the history and every known weakness.

## Tools

The project needs the sign-off command `signoff`, which is its sign-off: only
SIGNOFF PASS at every level signs the design off. Synthesis, place and route,
simulation and equivalence run on the team's tools, named with their versions
and steps in [tools/README.rst](tools/README.rst). Open tools draw the
pictures and run what `signoff` runs. The ASAP7 platform of
OpenROAD-flow-scripts is read from `$FLOW_HOME`.

## Build and test

`build/` is where everything is built. Make it a link to a folder of your own
under /var/cache, or let make create it as a plain folder. Synthesis and the
physical flow always run at 833 ps (`BUILD_PERIOD_PS`). `CORE_PERIOD_PS`
(833 by default, or 941) sets the period that the simulator and the
project's checks time at; flat timing, clock skew and latency run at both
grades by themselves.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the 1200 configurations' lock and design checks, the comparison of their design descriptions with the base ones and its bad input, the lane through placement at 833 ps, the macro gate stop's bad input on the placed lane, equivalence of the placed lane to the RTL, the early sign-off of every level by both grades' configurations, the floorplan check and the project's own Vt, scan, reset and latency checks with their bad inputs, the FRAMES wrap run, the bad inputs of the layout, flat timing, clock skew and partition budget checks, and the simulator's bench runs at 833 ps (the 1.2 GHz grade's period) with the assertions bound into the crossings and the sequencer |
| `make synth-LEVEL` | synthesis of `lane`, `exchange` or `slice` |
| `make place`, `make finish`, `make gds` | floorplan, power grid, scan and placement; clock tree, routing and repair; GDS, for every level |
| `make checks` | the project's own checks, each with its bad input |
| `make sim` | the testbench in the simulator, one run for each entry of `designs/slice.json`, at `CORE_PERIOD_PS` |
| `make sim-frames-wrap` | the testbench's run of 65,536 first-pass frames, in which FRAMES wraps to 0 |
| `make early` | the early sign-off of every level |
| `make` | the hand-off of both revisions in `build/handoff/base` and `build/handoff/reduced`: each level's GDS, LEF and SPEF, Liberty and clock arrivals by corner, netlist and SDC by mode, and the sign-off reports, with a `SHA256SUMS` file; a sign-off runs only where no run of its current files exists |
| `make signoff` | every level rebuilt to GDS with its views and signed off by all eight configurations, the project's checks at both grades and the slice's floorplan checks, then the hand-off, with independent steps side by side; `RELEASE=1` applies the release bars, `RECORD=1` (not with `RELEASE=1`) records each run's main figures in `runs/signoff.csv`, and each step's log and time is in `build/logs` |
| `make power` | each level's power by group on the bench's sustained run at both grades, with the flow's own power analysis, in `build/power` (`make power-LEVEL` for one level at `CORE_PERIOD_PS`) |
| `make macro-pins-LEVEL` | clock arrival, setup and hold at every macro pin of the lane or the exchange and at its macro gates' enables, at SS and FF |
| `make register-activity` | the share of clock edges at which each register of lane XI, the exchange and the top changes on the sustained run, with the duty of its load condition |
| `make classes-LEVEL` | the worst setup path of each class on a built level at `CORE_PERIOD_PS`, with `CLASS_STAGE` = `place` or `finish` |
| `make doc-pictures` | the layout pictures in `doc/images` |
