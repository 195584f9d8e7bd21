# Catbird-DMP demapper slice

The slice is one of the 64 iterative PAS-64QAM soft demappers of a 1.6T
coherent DSP. It demaps the four real dimensions of one dual-polarization
carrier, each an 8-PAM symbol, in a first pass and again with the FEC
decoder's a priori LLRs, and interleaves the 5-bit extrinsic LLRs toward the
decoder. It is built in ASAP7 at 941 ps (1.0625 GHz, SS, 0.63 V, 100 C) as four
hardened lane partitions, one exchange partition with eight register-file
banks, and a top with the APB3 register file, the frame sequencer and a 512-bit
feedthrough. A 1.2 GHz grade is to sign off the same layouts at 833 ps; its
constraints and configurations are in place, and its closure is open.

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

Each release is rebuilt and signed off from its own commit, with the locked
limits that the commit carries: `git checkout COMMIT`, then
`make signoff RELEASE=1`. A release's commit is not signed off beside a newer
lock, whose files it does not hold.

## Main line

The main line prepares release 2.0, which adds a 1.2 GHz grade for a 150 GBd
carrier: the same layouts signed off at 833 ps as well as at 941 ps
(specification, Port budgets). Three things changed from release 1.2.

- The -16 rule is ordinary RTL in the lane (specification, A priori LLR of
  -16), and a fault that takes it out fails the bench.
- The bench holds each reset for the specification's minimum at the period
  that it runs, so its twelve runs pass at 941 and at 833 ps.
- Every budget at a boundary is a share of the core period, which the
  constraints read from `CORE_PERIOD_PS`. The configurations `lane-1200`,
  `exchange-1200` and `slice-1200` judge the same built files against the
  grade's locked limits at 833 ps.

The main line is signed off at 941 ps. It is not closed at 833 ps: the
grade's closure is the next job, and the runs record "Placement at 833 ps"
gives the worst path of each class that it starts from.

The figures below are of commit 2dd3b4b. A fresh clone of it ran
`make signoff RELEASE=1` in 48 minutes: the lane, the exchange and both
slice revisions ended SIGNOFF PASS with the release bars, `make checks`
passed 21 of 21 and the reduced revision's layout, scan, clock skew and flat
timing checks passed, and its GDS equal the working tree's at every level
(runs record "The -16 rule in the RTL and budgets as shares of the
period").

Figures marked (est.) are estimates. The SRAM and register-file macros have
typical timing views only, so timing at the lane and the exchange rests on
them, and the slice is timed through the partitions' timing views. Power and
IR drop rest on the macros' typical views and on the locked macro power.
Where two figures are given for the slice, the first is the base revision's
and the second the reduced one's.

| Target | Specification | Main line at 941 ps | Run |
|---|---|---|---|
| Setup at SS, func | 941 ps, slack >= 0 | lane +87.7 ps, exchange +78.6 ps, slice +90.9 / +39.3 ps (est.); flat +86.0 / +32.7 ps (est.) | sign-off, slack; `make check-flat-timing` |
| Hold at FF | slack >= 0 | lane +8.4 ps, exchange +4.7 ps, slice +11.2 / +10.7 ps (est.); flat +6.2 / +6.2 ps (est.) | sign-off, slack; `make check-flat-timing` |
| -16 rule | an a priori LLR of -16 is read as -15 | the bench passes; the lane's fault without it fails the bench | sign-off, bench and faults |
| Reset lengths in the bench | at least the longer of 54 `clk` and 5 `pclk` cycles | 50.96 ns at 941 ps, 50.15 ns at 833 ps, at the least | `make sim`, `make sim CORE_PERIOD_PS=833` |
| Throughput | >= 1.98 new samples per dimension per cycle | 2.00 at both periods | sign-off, bench (testbench run `test=workload`) |
| Latency to an interleaver bank | <= 15 cycles | 13 on every beat | `make check-latency` |
| SLVT share | <= 35% of cells | 0.5% overall, 1.3% at most in a level | `make check-vt` |
| Die area, lane / exchange / slice | at most 4,500 / 13,550 / 51,600 um2 | 4,493.9 / 13,183.2 / 50,207.5 and 46,148.6 um2 | sign-off, goals |
| Utilization, lane / exchange | 51.0 to 52% / 45.0 to 46%, spares in | 51.7% / 45.5% | `make check-layout` |
| Channels between partitions | <= 12 um | 9.9 to 10.2 um | `make check-layout` |
| Clock means across partitions | within 25 ps | 8.8 / 7.5 ps at SS, 6.5 / 8.4 ps at FF | `make check-clock-skew` |
| Static IR drop | 0.5% each partition, 2.5% top | lane 0.26%, exchange 0.31%, slice 2.22% / 2.08% (est.) | sign-off, ir |
| Power at the workload | | lane 20.4 mW, exchange 105.5 mW, slice 202.9 / 203.7 mW (est.) | sign-off, power |
| Outline and pins | release 1.0's slice outline and every pin in both revisions | 1,785 of 1,785 pins and the die as listed, both revisions | `make check-release-pins` |
| Lane and exchange GDS in both revisions | identical | identical on every layer, in both revisions and against their own GDS | `make check-identity` |
| DRC beyond a stock block, LVS | none, clean | 0 and clean at every level | sign-off, drc and lvs |
| Coverage, mutants | 90% lines and branches; 26/30 and 14/20 | 100% and 100%; 29/30 and 20/20 | sign-off, coverage and mutants |

| Level | Cells, without taps and fill | Of them spare cells | Spare clusters |
|---|---|---|---|
| lane (each of four) | 9,120 | 156 (1.7%) | 12 |
| exchange | 18,081 | 312 (1.7%) | 24 |
| top's own, base / reduced | 14,289 / 16,086 | 234 | 18 / 18 |

Cells are sign-off's placed cells (the plan gave 21,000 / 22,500 / 10,000).
The spare mix, grid and ties are in the specification (Spare cells).

### Closed

- The four configurations of the 1.0625 GHz grade pass sign-off with the
  release bars at the commit above, from a fresh clone, and `make checks`
  passes. No sign-off item is open ([signoff/pending](signoff/pending) is
  empty).
- `lane-1200`, `exchange-1200` and `slice-1200` pass lock, design and bench
  in CI, and their early sign-off passes on the levels placed at 833 ps.

### Open

- The 1.2 GHz grade is not closed. Flat timing of the signed-off slice at
  833 ps ends at -20.3 ps (base, the lanes' scale path) and -26.5 ps
  (reduced, `eq_sof` into the sequencer), and the flow's timing of the
  reduced top at 833 ps also fails its feedthrough outputs by -30.4 ps
  (runs record "Placement at 833 ps"). The 1200 configurations have run
  lock, design, bench and the early sign-off only.
- The base slice's IR drop is 2.22% of its 2.5% at 941 ps; at the grade's
  macro power it has little margin.
- The reduced revision's clock arrivals at its port registers spread to
  45.9 ps at SS against sign-off's 47.05 ps.
- The hand-off carries SDC at 941 ps only; the plan asks for both grades'
  at release 2.0.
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
under /var/cache, or let make create it as a plain folder. `CORE_PERIOD_PS`
(941 by default, or 833) sets the grade's core period for synthesis, the
physical flow, the simulator and the checks; build the other grade in a
folder of its own (`BUILD=...`).

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the 1200 configurations' lock, design and bench checks at 833 ps, the comparison of their design descriptions with the base ones and its bad input, the lane through placement, equivalence of the placed lane to the RTL, the early sign-off of every level, the floorplan check and the project's own Vt, scan, reset and latency checks with their bad inputs, and the bad inputs of the layout, flat timing and clock skew checks |
| `make synth-LEVEL` | synthesis of `lane`, `exchange` or `slice` |
| `make place`, `make finish`, `make gds` | floorplan, power grid, scan and placement; clock tree, routing and repair; GDS, for every level |
| `make checks` | the project's own checks, each with its bad input |
| `make sim` | the testbench in the simulator, one run for each entry of `designs/slice.json`, at the grade's period |
| `make early` | the early sign-off of every level |
| `make` | the hand-off of both revisions in `build/handoff/base` and `build/handoff/reduced`: each level's GDS, LEF and SPEF, Liberty and clock arrivals by corner, netlist and SDC by mode, and the sign-off reports, with a `SHA256SUMS` file; a sign-off runs only where no run of its current files exists |
| `make signoff` | every level rebuilt to GDS with its views and signed off, the project's checks, then the hand-off, with independent steps side by side; `RELEASE=1` applies the release bars, and each step's log and time is in `build/logs` |
| `make grade-1200-place`, `make grade-1200-early`, `make grade-1200-flat-timing` | every level placed at 833 ps in `build/grade-1200` (the slice on the main line's routed partitions) with the worst path of each class; the 1200 configurations' early sign-off on those placements; flat timing of the main line's signed-off slice at 833 ps |
| `make doc-pictures` | the layout pictures in `doc/images` |
