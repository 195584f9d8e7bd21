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
| 3.1 | f927f21 | 3.0 with its repairs in one new slice layout: the pick at the decoder's deadline, `INVERT` written again during a transfer, the status crossing under a core reset, the exchange's budgets toward the sequencer, signed off in all eight configurations | runs "Release 3.1" |

Each release is rebuilt and signed off from its own commit, with the locked
limits that the commit carries: `git checkout COMMIT`, then
`make signoff RELEASE=1`. A release's commit is not signed off beside a newer
lock, whose files it does not hold. Release 2.1, the last one with the
256x32 SRAMs and no parity, is rebuilt in a fresh clone checked out at
74c2098, beside the locked limits of release 2.1: its own
`signoff/*.limits.toml` are copies of them.

## Main line: release 3.1

The main line is release 3.1 (runs record "Release 3.1"): release 3.0, the
store parity derivative, with three repairs of the top's RTL and new budgets
between the exchange and the sequencer, in one new layout of the slice (runs
record "Release 3.0 repairs"). Each lane stores its samples in two of the
kit's `fakeram7_256x34` SRAMs, every word with the even parity of each half,
and a half that fails on a feedback read is erased and counted
(specification, Store parity and erasure). Against release 3.0:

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
- The slice's repair on routed wires repairs the inputs' setup once more with
  a 15 ps margin, since the project's flat timing counts the port budgets
  from a later reference than the top's own timing does (specification,
  Closure).
- The lanes' locked limits give a macro power for `fakeram7_256x34` alone,
  so sign-off judges the lanes' power and IR again, and release 3.0's
  stand-in configurations are gone. [signoff/pending](signoff/pending) is
  empty.
- Release 1.2's metal-only ECO files stand in `eco/release-1.2`, outside the
  build and CI. They run at commit 40ab731.

No pin of the slice changes, the lane's layout is release 3.0's byte for
byte, and the latency stays 13 cycles.

A fresh clone of f927f21, beside the locked limits, ran `make signoff
RELEASE=1`, and all eight configurations ended SIGNOFF PASS with the release
bars, their record checks within the figures of
[runs/signoff.csv](runs/signoff.csv). The project's checks and the hand-off
of both revisions followed in the same run (runs record "Release 3.1"). The
figures below are that run's: sign-off's reports, and the project's checks
on the same layouts.

Figures marked (est.) are estimates. The SRAM and register-file macros have
typical timing views only, so timing at the lane and the exchange rests on
them, and the slice is timed through the partitions' timing views. Power and
IR drop rest on the macros' typical views and on the locked macro power.
Where two figures are given for the slice, the first is the base revision's
and the second the reduced one's.

| Target | Specification | 1.0625 GHz grade, 941 ps: runs `lane`, `exchange`, `slice-base`, `slice-reduced` | 1.2 GHz grade, 833 ps: runs `lane-1200`, `exchange-1200`, `slice-1200-base`, `slice-1200-reduced` | Check |
|---|---|---|---|---|
| Power at the workload | at 833 ps at most 20.4 / 105.4 / 204.1 mW (lane / exchange / slice), release 2.0's at 941 ps | lane 17.0 mW, exchange 83.8 mW, slice 169.2 / 169.5 mW (est.) | lane 19.2 mW, exchange 94.8 mW, slice 191.3 / 191.6 mW (est.) | sign-off, power and goals |
| Setup at SS, func | slack >= 0 | lane +98.0 ps, exchange +69.9 ps, slice +83.3 / +84.4 ps; flat +77.2 / +86.2 ps (est.) | lane +45.1 ps, exchange +45.1 ps, slice +20.3 / +25.2 ps; flat +18.0 / +27.0 ps (est.) | sign-off, slack; `make check-flat-timing` |
| Hold at FF | slack >= 0 | lane +8.5 ps, exchange +3.9 ps, slice +9.4 / +10.4 ps; flat +5.1 / +5.2 ps (est.) | the same | sign-off, slack; `make check-flat-timing` |
| Port registers' clock arrivals at SS | within 5% of the period of their mean | slice 22.5 / 21.2 ps, exchange 19.3 ps, lane 6.9 ps, of 47.05 ps | the same, of 41.65 ps | sign-off, clocks |
| Clock means across partitions | within 25 ps | 17.2 / 4.4 ps at SS, 6.3 / 3.0 ps at FF | the same | `make check-clock-skew` |
| The top's part at the exchange's control and status pins | within the exchange's 50 / 60 / 70% | base 41.9 / 49.4 / 58.6% | base 47.4 / 55.8 / 66.2%; reduced 42.9 / 49.4 / 60.1%, from a run of the check on the working tree's identical layout | `make check-partition-budgets` (base in `make checks`) |
| Static IR drop | 0.5% each partition, 2.5% top | lane 0.19%, exchange 0.27%, slice 1.40% / 1.58% (est.) | lane 0.21%, exchange 0.31%, slice 1.58% / 1.79% (est.) | sign-off, ir |
| Throughput | >= 1.98 new samples per dimension per cycle | 2.00 | 2.00 | sign-off, bench (testbench run `test=workload`) |
| Latency to an interleaver bank | <= 15 cycles | 13 on every beat | 13 on every beat | `make check-latency` |
| Function | every bench run passes, with the three repairs' tests | every configuration's 12 bench runs pass | the same; `make sim` on the main line after the release run: 12 of 12 at 833 and 941 ps, with the assertions bound into the crossings, the sequencer and the table sets | sign-off, bench; `make sim` |
| A priori deadline | a frame complete one edge before the 64th handshake is picked | `apr_deadline` passes; it fails on release 3.0's RTL | the same | sign-off, bench; `make sim` |
| SLVT share | <= 35% of cells | 3.7% overall; lane 4.9%, exchange 0.2%, top 4.9% (one layout) | the same | `make check-vt` |
| Die area, lane / exchange / slice | at most 4,700 / 13,550 / 51,600 um2 | 4,676.8 / 13,183.2 / 50,207.5 and 46,148.6 um2 | the same | sign-off, goals |
| Utilization, lane / exchange | 51.0 to 52% / 45.0 to 46%, spares in | 51.61% / 45.55% | the same | `make check-layout` |
| Channels between partitions | <= 12 um | 6.9 to 10.2 um | the same | `make check-layout` |
| Outline and pins | release 1.0's slice outline and every pin in both revisions | 1,785 of 1,785 pins and the die as listed, both revisions | the same | `make check-release-pins` |
| Lane and exchange GDS in both revisions | identical, the lane's release 3.0's | identical on every layer; lane `finish.gds` 0b2f5533..., release 3.0's | the same | `make check-identity` |
| DRC beyond a stock block, LVS | none, clean | 0 and clean at every level | the same | sign-off, drc and lvs |
| Coverage, mutants | 90% lines and branches; 26/30 and 14/20 | lines and branches: lane 96.6% / 93.1%, exchange and slice 100%; mutants: lane 30/30 and 20/20, exchange 28/30 and 20/20, slice 27/30 and 20/20 | the same | sign-off, coverage and mutants |

### Closed

- The three repairs each have a test in the bench that fails on release
  3.0's RTL and passes now (`apr_deadline`, `invert_held`, `status_reset`),
  in sign-off's bench runs of all eight configurations and in `make sim` at
  833 and 941 ps. An assertion bound into both crossings checks, in
  `make sim`, that held data never change while the other side may take
  them.
- The exchange's budgets toward the sequencer come from the floorplan's wire
  and the sequencer's gates, the exchange signs off at them at both grades,
  the slice's flow holds the top to them, and `make check-partition-budgets`
  passes both revisions at both grades.
- The lanes' power and IR are judged by their own runs again, and the lanes'
  pending rows and the stand-in configurations are gone with the corrected
  locked limits.
- The flat timing miss of the first layout at 833 ps (-7.2 ps, base) is
  repaired in the slice's ECO stage.
- The interface and the specification state the outcomes that were open or
  misstated: `INVERT` written 0 or again, its timing against `BUSY`, the age
  of a status read and its value during a core reset, unaligned addresses,
  how long a stored frame waits and when an unused a priori copy is
  counted, and when `dec_apr_ready` follows its rule after a core reset.

### Open

- Every timing, power and IR figure is an estimate, since the kit's SRAM and
  register file have typical views only.
- The exchange's hold at FF is +3.9 ps in sign-off (release 3.0: +6.1 ps),
  the thinnest margin of the release.
- The slice's flow holds the top to the exchange's shares by maximum delays
  from or to the exchange's control and status pins. From the status pins
  they cut the hold paths too, so hold there rests on sign-off alone (152.9
  ps in the flow before the cut). The top's part is measured on the flow's
  extraction at SS only.
- The flat timing's input margin in the slice's ECO is a fixed 15 ps, from
  the 12.1 ps that the first layout showed; the flow does not compute the
  flat reference itself.
- The pick's registered membership is checked by an assertion at every edge
  of the simulator's bench runs (`make sim`, in CI), not by a proof.
  Sign-off's bench refuses checkers bound into the design, so its runs carry
  neither that assertion nor the crossings' held-data checks.
- After a failing last beat and a core reset the bench shows that nothing is
  counted after the reset, not that the event was counted before it.
- Mutants that survive in sign-off's draw: the exchange's two of release
  2.1, the slice's two of release 2.1, and in the slice `issue_first`
  inverted at the table sets, which clears a set's `INVERT` at the second
  beat of the first frame that uses it in place of the first. By reasoning
  alone no port shows it, since the lanes take the request at the first beat
  and no other issue of that set's first pass falls between. An assertion
  bound into the slice catches it in `make sim` (and CI), but sign-off's
  bench refuses bound checkers (runs record "Release 3.1").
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
| `bash .ci/run` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the 1200 configurations' lock and design checks, the comparison of their design descriptions with the base ones and its bad input, the lane through placement at 833 ps, the macro gate stop's bad input on the placed lane, equivalence of the placed lane to the RTL, the early sign-off of every level by both grades' configurations, the floorplan check and the project's own Vt, scan, reset and latency checks with their bad inputs, the FRAMES wrap run, the bad inputs of the layout, flat timing, clock skew and partition budget checks, and the simulator's bench runs at 833 ps (the 1.2 GHz grade's period) with the assertions bound into the crossings, the sequencer and the table sets |
| `make synth-LEVEL` | synthesis of `lane`, `exchange` or `slice` |
| `make place`, `make finish`, `make gds` | floorplan, power grid, scan and placement; clock tree, routing and repair; GDS, for every level |
| `make checks` | the project's own checks, each with its bad input |
| `make sim` | the testbench in the simulator, one run for each entry of `designs/slice.json`, at `CORE_PERIOD_PS` |
| `make sim-frames-wrap` | the testbench's run of 65,536 first-pass frames, in which FRAMES wraps to 0 |
| `make early` | the early sign-off of every level |
| `make` | the hand-off of both revisions in `build/handoff/base` and `build/handoff/reduced`: each level's GDS, LEF and SPEF, Liberty and clock arrivals by corner, netlist and SDC by mode, and the sign-off reports, with a `SHA256SUMS` file; a sign-off runs only where no run of its current files exists |
| `make signoff` | every level rebuilt to GDS with its views and signed off by all eight configurations, then the project's checks at both grades and the slice's floorplan checks beside the hand-off, with independent steps side by side; `RELEASE=1` applies the release bars, `RECORD=1` (not with `RELEASE=1`) records each run's main figures in `runs/signoff.csv`, and each step's log and time is in `build/logs` |
| `make power` | each level's power by group on the bench's sustained run at both grades, with the flow's own power analysis, in `build/power` (`make power-LEVEL` for one level at `CORE_PERIOD_PS`) |
| `make macro-pins-LEVEL` | clock arrival, setup and hold at every macro pin of the lane or the exchange and at its macro gates' enables, at SS and FF |
| `make register-activity` | the share of clock edges at which each register of lane XI, the exchange and the top changes on the sustained run, with the duty of its load condition |
| `make classes-LEVEL` | the worst setup path of each class on a built level at `CORE_PERIOD_PS`, with `CLASS_STAGE` = `place` or `finish` |
| `make doc-pictures` | the layout pictures in `doc/images` |
