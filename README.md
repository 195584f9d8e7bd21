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
at 1.0625 GHz.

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

Each release is rebuilt and signed off from its own commit, with the locked
limits that the commit carries: `git checkout COMMIT`, then
`make signoff RELEASE=1`. A release's commit is not signed off beside a newer
lock, whose files it does not hold.

## Release 2.0

Release 2.0 adds the 1.2 GHz grade (specification, The 1.2 GHz grade's
closure). Against release 1.2:

- The -16 rule is ordinary RTL in the lane (specification, A priori LLR of
  -16), and a fault that takes it out fails the bench.
- The bench holds each reset for the specification's minimum at the period
  that it runs, so its twelve runs pass at 941 and at 833 ps.
- Every budget at a boundary is a share of the core period, which the
  constraints read from `CORE_PERIOD_PS`.
- Synthesis, placement repair, the clock trees and the repair on routed
  wires all aim at 833 ps. The configurations `lane`, `exchange` and
  `slice` judge the layouts at 941 ps against the specification's limits,
  and `lane-1200`, `exchange-1200` and `slice-1200` judge the same files at
  833 ps against the grade's locked limits.
- The top repairs again on a new extraction where its first round on routed
  wires leaves a miss, the feedthrough's second stage stands in a strip
  beside the `ft_out` pins, and the top's M8 straps are twice as dense.

A fresh clone of d174e0b ran `make signoff RELEASE=1` in 81 minutes: all
eight configurations ended SIGNOFF PASS with the release bars, `make checks`
passed 23 of 23 with flat timing, clock skew and latency at both periods,
the reduced revision's checks and both floorplan checks passed, and every
GDS equalled the working tree's (runs record "Release 2.0"). The figures
below are the recorded runs' on the same layouts (runs record "Closure at
833 ps"), which the release run repeated to the last digit.

Figures marked (est.) are estimates. The SRAM and register-file macros have
typical timing views only, so timing at the lane and the exchange rests on
them, and the slice is timed through the partitions' timing views. Power and
IR drop rest on the macros' typical views and on the locked macro power.
Where two figures are given for the slice, the first is the base revision's
and the second the reduced one's.

| Target | Specification | 1.0625 GHz grade, 941 ps: runs `lane`, `exchange`, `slice-base`, `slice-reduced` | 1.2 GHz grade, 833 ps: runs `lane-1200`, `exchange-1200`, `slice-1200-base`, `slice-1200-reduced` | Check |
|---|---|---|---|---|
| Setup at SS, func | slack >= 0 | lane +106.4 ps, exchange +67.8 ps, slice +61.7 / +76.7 ps; flat +60.3 / +70.2 ps (est.) | lane +37.6 ps, exchange +27.7 ps, slice +7.7 / +11.8 ps; flat +6.3 / +5.3 ps (est.) | sign-off, slack; `make check-flat-timing` |
| Hold at FF | slack >= 0 | lane +6.3 ps, exchange +9.7 ps, slice +11.8 / +11.6 ps; flat +8.2 / +8.2 ps (est.) | the same | sign-off, slack; `make check-flat-timing` |
| Port registers' clock arrivals at SS | within 5% of the period of their mean | 30.8 / 26.9 ps of 47.05 ps | 30.8 / 26.9 ps of 41.65 ps | sign-off, clocks |
| Clock means across partitions | within 25 ps | 14.3 / 15.7 ps at SS, 16.5 / 12.5 ps at FF | the same | `make check-clock-skew` |
| Static IR drop | 0.5% each partition, 2.5% top | lane 0.24%, exchange 0.31%, slice 1.74% / 1.62% (est.) | lane 0.27%, exchange 0.35%, slice 1.96% / 1.86% (est.) | sign-off, ir |
| Power at the workload | | lane 20.4 mW, exchange 105.4 mW, slice 204.1 / 204.2 mW (est.) | lane 22.9 mW, exchange 118.9 mW, slice 229.7 / 229.8 mW (est.) | sign-off, power |
| Throughput | >= 1.98 new samples per dimension per cycle | 2.00 | 2.00 | sign-off, bench (testbench run `test=workload`) |
| Latency to an interleaver bank | <= 15 cycles | 13 on every beat | 13 on every beat | `make check-latency` |
| -16 rule | an a priori LLR of -16 is read as -15 | the bench passes; the lane's fault without it fails the bench | the bench passes | sign-off, bench and faults |
| Reset lengths in the bench | at least the longer of 54 `clk` and 5 `pclk` cycles | 50.96 ns at the least | 50.15 ns at the least | `make sim`, `make sim CORE_PERIOD_PS=941` |
| SLVT share | <= 35% of cells | 3.0% overall; lane 4.8%, exchange 0.2%, top 1.9% (one layout) | the same | `make check-vt` |
| Die area, lane / exchange / slice | at most 4,500 / 13,550 / 51,600 um2 | 4,493.9 / 13,183.2 / 50,207.5 and 46,148.6 um2 | the same | sign-off, goals |
| Utilization, lane / exchange | 51.0 to 52% / 45.0 to 46%, spares in | 51.8% / 45.7% | the same | `make check-layout` |
| Channels between partitions | <= 12 um | 9.9 to 10.2 um | the same | `make check-layout` |
| Outline and pins | release 1.0's slice outline and every pin in both revisions | 1,785 of 1,785 pins and the die as listed, both revisions | the same | `make check-release-pins` |
| Lane and exchange GDS in both revisions | identical | identical on every layer | the same | `make check-identity` |
| DRC beyond a stock block, LVS | none, clean | 0 and clean at every level | the same | sign-off, drc and lvs |
| Coverage, mutants | 90% lines and branches; 26/30 and 14/20 | slice 100% and 100%; 29/30 and 20/20 at every level | the same | sign-off, coverage and mutants |

| Level | Cells, without taps and fill | Of them spare cells | Spare clusters |
|---|---|---|---|
| lane (each of four) | 9,172 | 156 (1.7%) | 12 |
| exchange | 18,422 | 312 (1.7%) | 24 |
| top's own, base / reduced | 15,603 / 15,832 | 234 | 18 / 18 |

Cells are sign-off's placed cells (the plan gave 21,000 / 22,500 / 10,000).
The spare mix, grid and ties are in the specification (Spare cells). The
clock checks and flat hold read the same at both periods, since the period
enters neither.

### Closed

- All eight configurations pass sign-off with the release bars from a
  fresh clone of d174e0b, with nothing open
  ([signoff/pending](signoff/pending) is empty), and `make checks` passes
  with flat timing, clock skew and latency run at both grades.
- The hand-off carries both revisions' GDS, LEF, Liberty, netlists and
  SPEF, the sign-off reports of both grades, and SDC by mode for each grade
  (`LEVEL.MODE.941ps.sdc`, `LEVEL.MODE.833ps.sdc`), with their checksums
  in runs record "Release 2.0".

### Open

- The 1.2 GHz grade has little setup margin at the top: +7.7 ps (base,
  `ft_in` into the first feedthrough stage) and +11.8 ps (reduced,
  `dec_apr_valid` into the exchange) in sign-off, and +6.3 / +5.3 ps flat.
- Every timing, power and IR figure is an estimate, since the kit's SRAM and
  register file have typical views only.
- An extrinsic LLR does not depend on its own a priori LLR, so a -16 shows
  only through the sample's other LLRs.
- The top's spare clusters lie in its channels and strips; the three grid
  cells over the exchange's middle have none.
- Two mutants survive from release 1.0: the lane's clock gate test enable,
  which no port can observe, and the exchange's 15-beat start term, which
  never binds in this read-out.
- The FRAMES counter's wrap at 65,536 is not simulated. DRC runs on a sample
  of each die's windows, as sign-off draws them.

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
| `bash .ci/run` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the 1200 configurations' lock, design and bench checks at 833 ps, the comparison of their design descriptions with the base ones and its bad input, the lane through placement at 833 ps, equivalence of the placed lane to the RTL, the early sign-off of every level by both grades' configurations, the floorplan check and the project's own Vt, scan, reset and latency checks with their bad inputs, and the bad inputs of the layout, flat timing and clock skew checks |
| `make synth-LEVEL` | synthesis of `lane`, `exchange` or `slice` |
| `make place`, `make finish`, `make gds` | floorplan, power grid, scan and placement; clock tree, routing and repair; GDS, for every level |
| `make checks` | the project's own checks, each with its bad input |
| `make sim` | the testbench in the simulator, one run for each entry of `designs/slice.json`, at `CORE_PERIOD_PS` |
| `make early` | the early sign-off of every level |
| `make` | the hand-off of both revisions in `build/handoff/base` and `build/handoff/reduced`: each level's GDS, LEF and SPEF, Liberty and clock arrivals by corner, netlist and SDC by mode, and the sign-off reports, with a `SHA256SUMS` file; a sign-off runs only where no run of its current files exists |
| `make signoff` | every level rebuilt to GDS with its views and signed off by all eight configurations, the project's checks at both grades and the slice's floorplan checks, then the hand-off, with independent steps side by side; `RELEASE=1` applies the release bars, and each step's log and time is in `build/logs` |
| `make classes-LEVEL` | the worst setup path of each class on a built level at `CORE_PERIOD_PS`, with `CLASS_STAGE` = `place` or `finish` |
| `make doc-pictures` | the layout pictures in `doc/images` |
