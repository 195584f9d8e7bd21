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
| 3.0 | 0615f6a | the store parity derivative: 256x34 SRAMs in every lane, erasure of a failing half-word and its counts over APB | runs "Release 3.0" |

Each release is rebuilt and signed off from its own commit, with the locked
limits that the commit carries: `git checkout COMMIT`, then
`make signoff RELEASE=1`. A release's commit is not signed off beside a newer
lock, whose files it does not hold. Release 2.1, the last one with the
256x32 SRAMs and no parity, is rebuilt in a fresh clone checked out at
74c2098, beside the locked limits of release 2.1: its own
`signoff/*.limits.toml` are copies of them.

## Release 3.0

Release 3.0 is the store parity derivative. Each lane stores its samples in
two of the kit's `fakeram7_256x34` SRAMs, every word with the even parity of
each half, and a half that fails on a feedback read is erased, so that the
decoder gets no information from it instead of a confident wrong LLR
(specification, Store parity and erasure). Against release 2.1:

- `STORE_CTRL` (0x014) carries `ERASE` with each table set and requests a
  self-test frame with inverted parity (`INVERT`), and `STATUS2` (0x018)
  counts the failing halves of each lane (interface, APB registers). No pin
  of the slice changes, and the latency stays 13 cycles.
- The lane is 77.328 um wide (4,676.8 um2, 51.6%), and its floorplan reads
  each SRAM's width from its master. The slice keeps its die, its pins and
  the exchange's place, and its vertical channels narrow from 9.9 to 6.9 um.
- The exchange's netlist and GDS are release 2.1's, byte for byte.
- The slice's hold repair on global routes pads only failing ends, which
  removed the cluster of feedthrough buffers behind release 2.1's worst IR
  drop, and its repair on extracted wires upsizes the driver of any pin
  still over its slew limit (runs records "Three figures of release 2.1
  traced" and "Store parity derivative").

A fresh clone of 0615f6a ran `make signoff RELEASE=1` with the lock of
release 3.0 beside it (runs record "Release 3.0"). The exchange ended
SIGNOFF PASS with the release bars at both grades. The lanes' runs passed
every check but the power, IR, record and (at 833 ps) power goal items,
which the locked limits stop, and the stand-ins passed their power, IR and
goal checks. `make checks` passed 25 of 25, with the reduced revision's
checks, flat timing, clock skew and latency at both grades, and the GDS of
every level equalled the working tree's. The four slice runs had not ended
when the session closed, about 65 minutes into them, after every one of their
checks that had finished had passed; so the release's slice verdicts and
its hand-off are not on record. The slice figures below are the working
tree's sign-off runs of the same layouts (without the function checks) and
the release clone's checks and stand-ins.

The locked limits of `lane` and `lane-1200` give a macro power for release
2.1's `fakeram7_256x32` beside the `fakeram7_256x34`, and sign-off's power
check stops on a macro power for a macro that the layout does not hold. So
the lanes' power and IR items, the power goal of `lane-1200` and what the
slices take from them stay open in [signoff/pending](signoff/pending), with
a `tool:` reason, and the configurations `lane-store`, `lane-1200-store`,
`slice-store` and `slice-1200-store` stand in for them. Those are sign-off's
own power, IR and goal checks on the same layouts, with the locked limits
less that one entry, and with every partition's power given to the slice.
`make signoff` runs them beside the whole runs.

Figures marked (est.) are estimates. The SRAM and register-file macros have
typical timing views only, so timing at the lane and the exchange rests on
them, and the slice is timed through the partitions' timing views. Power and
IR drop rest on the macros' typical views and on the locked macro power.
Where two figures are given for the slice, the first is the base revision's
and the second the reduced one's.

| Target | Specification | 1.0625 GHz grade, 941 ps: runs `lane`, `exchange`, `slice-base`, `slice-reduced` | 1.2 GHz grade, 833 ps: runs `lane-1200`, `exchange-1200`, `slice-1200-base`, `slice-1200-reduced` | Check |
|---|---|---|---|---|
| Power at the workload | at 833 ps at most 20.4 / 105.4 / 204.1 mW (lane / exchange / slice), release 2.0's at 941 ps | lane 17.3 mW (stand-in), exchange 85.0 mW, slice 171.6 / 171.7 mW (stand-in) (est.) | lane 19.4 mW (stand-in), exchange 95.3 mW, slice 192.4 / 192.4 mW (stand-in) (est.) | sign-off, power and goals; the lanes' and slices' from `lane-store`, `slice-store` and their 1200 twins (open items) |
| Setup at SS, func | slack >= 0 | lane +98.0 ps, exchange +75.3 ps, slice +77.1 / +79.8 ps; flat +74.3 / +80.0 ps (est.) | lane +45.1 ps, exchange +50.5 ps, slice +9.2 / +6.8 ps; flat +13.6 / +10.7 ps (est.) | sign-off, slack; `make check-flat-timing` |
| Hold at FF | slack >= 0 | lane +8.5 ps, exchange +6.1 ps, slice +9.0 / +10.3 ps; flat +6.6 / +6.6 ps (est.) | the same | sign-off, slack; `make check-flat-timing` |
| Port registers' clock arrivals at SS | within 5% of the period of their mean | 37.5 / 22.8 ps of 47.05 ps | 37.5 / 22.8 ps of 41.65 ps | sign-off, clocks |
| Clock means across partitions | within 25 ps | 12.2 / 3.7 ps at SS, 13.0 / 6.7 ps at FF | the same | `make check-clock-skew` |
| Static IR drop | 0.5% each partition, 2.5% top | lane 0.19% (stand-in), exchange 0.28%, slice 1.47% / 1.58% (stand-in) (est.) | lane 0.21% (stand-in), exchange 0.31%, slice 1.66% / 1.78% (stand-in) (est.) | sign-off, ir; stand-ins as for power |
| Throughput | >= 1.98 new samples per dimension per cycle | 2.00 | 2.00 | sign-off, bench (testbench run `test=workload`) |
| Latency to an interleaver bank | <= 15 cycles | 13 on every beat | 13 on every beat | `make check-latency` |
| Store parity | a failing half erased and counted, an even number of flips demapped as read | the bench passes, with flips in every lane and SRAM, the self-test and the counts | the bench passes | sign-off, bench; `make check-reset` |
| -16 rule | an a priori LLR of -16 is read as -15 | the bench passes; the lane's fault without it fails the bench | the bench passes | sign-off, bench and faults |
| SLVT share | <= 35% of cells | 3.3% overall; lane 4.9%, exchange 0.1%, top 3.3% (one layout) | the same | `make check-vt` |
| Die area, lane / exchange / slice | at most 4,700 / 13,550 / 51,600 um2 | 4,676.8 / 13,183.2 / 50,207.5 and 46,148.6 um2 | the same | sign-off, goals |
| Utilization, lane / exchange | 51.0 to 52% / 45.0 to 46%, spares in | 51.6% / 45.3% | the same | `make check-layout` |
| Channels between partitions | <= 12 um | 6.9 to 10.2 um | the same | `make check-layout` |
| Outline and pins | release 1.0's slice outline and every pin in both revisions | 1,785 of 1,785 pins and the die as listed, both revisions | the same | `make check-release-pins` |
| Lane and exchange GDS in both revisions | identical | identical on all 47 layers | the same | `make check-identity` |
| DRC beyond a stock block, LVS | none, clean | 0 and clean at the lane and the exchange; the slices' runs had not ended | the same | sign-off, drc and lvs |
| Coverage, mutants | 90% lines and branches; 26/30 and 14/20 | lane 96.6% and 93.1%, 30/30 and 20/20; exchange 100% and 100%, 28/30 and 20/20; the slices' runs had not ended | the same | sign-off, coverage and mutants |

| Level | Cells, without taps and fill | Spare clusters |
|---|---|---|
| lane (each of four) | 9,375 | 12 |
| exchange | 17,777 | 24 |
| top's own, base / reduced | 15,850 / 15,663 | 18 / 18 |

Cells are sign-off's placed cells (the plan gave 21,000 / 22,500 / 10,000).
The clock checks and flat hold read the same at both periods, since the
period enters neither.

### Closed

- The exchange passes sign-off with the release bars at both grades from a
  fresh clone of 0615f6a, and its netlist and GDS equal release 2.1's.
- Every check of the lanes' runs passes but the items listed under Open,
  which come from the lanes' locked macro power.
- The stand-ins meet every power and IR target: a lane draws 19.4 mW at
  833 ps (at most 20.4) and drops 0.21% (of 0.5%), and the slice draws
  192.4 mW (at most 204.1) and drops 1.66% / 1.78% (of 2.5%).
- `make checks` passes 25 of 25, and the reduced revision's layout, scan,
  clock skew and flat timing checks and both floorplan checks pass, with
  flat timing, clock skew and latency at both grades. The FRAMES wrap at
  65,536 is simulated (`make sim-frames-wrap`, in CI and the release run).
- The store parity bench covers flipped bits in every lane and SRAM, at the
  reset and a workload's tables, the self-test, `ERASE` at 0, counts held
  at 255, stalls and resets after a failing read, and both resets alone
  with a pending self-test. Hand-made mutants that keep an erased sample's
  energy term or hold `store_error` fail it.
- The hand-off step now carries the stand-ins' reports too. The release
  clone's hand-off had not been built when the session closed.

### Open

- The slices' release runs (both revisions, both grades) and the hand-off
  of release 3.0 did not end within the session and must be run again from
  a fresh clone; the working tree's slice runs of the same layouts passed
  every check that they ran but levels and the throughput goal, which
  needs the bench they left out.
- The lanes' power and IR items, the power goal of `lane-1200`, the lanes'
  record items, and the slices' levels and record items stay in
  [signoff/pending](signoff/pending) with a `tool:` reason. Sign-off's
  power check stops on the locked limits' macro power for
  `fakeram7_256x32`, which release 3.0's lane does not hold, and the
  slices' items follow from the lanes'. Three attempts are in runs record
  "Release 3.0"; the stand-ins give the figures.
- A slice's own power figure in sign-off leaves out every partition whose
  own run has not passed, so the slices' own runs report their power and
  IR drop without the lanes, and their power goal and IR pass on those
  figures. The stand-ins give each partition's power to the slice by hand,
  from the lanes' stand-ins and the exchange's runs, and must be changed
  with them.
- Every timing, power and IR figure is an estimate, since the kit's SRAM and
  register file have typical views only.
- The slice's worst setup paths at 833 ps have +9.2 / +6.8 ps in sign-off (the
  exchange's output into the sequencer's `eq_ready` register, across the
  east lane column), and +13.6 / +10.7 ps flat. Hold at FF is the thinnest margin:
  +8.5 ps in the lane, +6.1 ps in the exchange and +6.6 ps flat.
- The lane's read path after the parity check keeps +148.6 ps at 833 ps,
  not the plan's 200 ps (review row D8).
- Two mutants survive in the exchange's draw, as in release 2.1: a bank
  write gate's clock inverted, which writes the same word half a cycle
  later, before any read of it, and the 15-beat start term, which never
  binds in this read-out. The slices' draws of this release had not ended.
- The bench does not cover a commit held behind a transfer in flight with
  `INVERT`, or two commits with `INVERT` before the core takes the first.
  After a failing last beat and a core reset it shows that nothing is
  counted after the reset, not that the event was counted before it.
- Hand-made mutants that survive: the top's register of the lanes' error
  pulses without its reset (the pulse is low through any core reset), and
  a core reset that leaves a taken `INVERT` (the core loads a set before
  any frame uses it).
- The tree builder's clock buffer count follows the placement (107 in the
  lane now, 142 in release 2.1, 112 in release 2.0), and what drives its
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
| `bash .ci/run` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the 1200 configurations' lock and design checks and the slice's bench at 833 ps (the three run the same bench), the comparison of their design descriptions with the base ones and its bad input, the lane through placement at 833 ps, the macro gate stop's bad input on the placed lane, equivalence of the placed lane to the RTL, the early sign-off of every level by both grades' configurations, the floorplan check and the project's own Vt, scan, reset and latency checks with their bad inputs, the FRAMES wrap run, and the bad inputs of the layout, flat timing and clock skew checks |
| `make synth-LEVEL` | synthesis of `lane`, `exchange` or `slice` |
| `make place`, `make finish`, `make gds` | floorplan, power grid, scan and placement; clock tree, routing and repair; GDS, for every level |
| `make checks` | the project's own checks, each with its bad input |
| `make sim` | the testbench in the simulator, one run for each entry of `designs/slice.json`, at `CORE_PERIOD_PS` |
| `make sim-frames-wrap` | the testbench's run of 65,536 first-pass frames, in which FRAMES wraps to 0 |
| `make early` | the early sign-off of every level |
| `make` | the hand-off of both revisions in `build/handoff/base` and `build/handoff/reduced`: each level's GDS, LEF and SPEF, Liberty and clock arrivals by corner, netlist and SDC by mode, and the sign-off reports, with a `SHA256SUMS` file; a sign-off runs only where no run of its current files exists |
| `make signoff` | every level rebuilt to GDS with its views and signed off by all eight configurations, the project's checks at both grades and the slice's floorplan checks, then the hand-off, with independent steps side by side; `RELEASE=1` applies the release bars, and each step's log and time is in `build/logs` |
| `make power` | each level's power by group on the bench's sustained run at both grades, with the flow's own power analysis, in `build/power` (`make power-LEVEL` for one level at `CORE_PERIOD_PS`) |
| `make macro-pins-LEVEL` | clock arrival, setup and hold at every macro pin of the lane or the exchange and at its macro gates' enables, at SS and FF |
| `make register-activity` | the share of clock edges at which each register of lane XI, the exchange and the top changes on the sustained run, with the duty of its load condition |
| `make classes-LEVEL` | the worst setup path of each class on a built level at `CORE_PERIOD_PS`, with `CLASS_STAGE` = `place` or `finish` |
| `make doc-pictures` | the layout pictures in `doc/images` |
