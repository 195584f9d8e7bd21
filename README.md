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
| 2.1 | 74c2098 | 2.0 with a clock gate in front of every macro clock pin, the 1.2 GHz grade within 2.0's power at 1.0625 GHz | runs "Release 2.1" |

Each release is rebuilt and signed off from its own commit, with the locked
limits that the commit carries: `git checkout COMMIT`, then
`make signoff RELEASE=1`. A release's commit is not signed off beside a newer
lock, whose files it does not hold.

## Release 2.1

Release 2.1 brings the 1.2 GHz grade within release 2.0's power at 1.0625
GHz, level by level (specification, Power at the 1.2 GHz grade). Against
release 2.0:

- Every SRAM and register-file clock pin has a clock gate of its own,
  enabled by the macro's own enable and opened by the test enable
  (specification, Macro clock gates).
- The tree step feeds each macro gate one level above the leaves of the
  register tree, so the macro clocks arrive earlier at FF than before, and
  every stage of the lane and the exchange stops where a macro clock pin
  has lost its gate.
- `make power` reports each level's power by group on the bench's
  sustained run with the flow's own tools, `make macro-pins-LEVEL` the
  timing at every macro pin, and `make register-activity` which registers
  hold in the workload.
- Register clock gates and power recovery on the routed database were
  judged and not taken, since each gives under 1% of the slice's power
  (runs record "Register gating and power recovery").

A fresh clone of 74c2098 ran `make signoff RELEASE=1` in 77 minutes: all
eight configurations ended SIGNOFF PASS with the release bars, the three
power goals of the 1.2 GHz grade included, `make checks` passed 24 of 24
with flat timing, clock skew and latency at both periods, the reduced
revision's checks and both floorplan checks passed, and every GDS equalled
the working tree's (runs record "Release 2.1"). The figures below are that
run's, which equalled the working tree's recorded runs (runs record "Macro
clock gates") to the last digit.

Figures marked (est.) are estimates. The SRAM and register-file macros have
typical timing views only, so timing at the lane and the exchange rests on
them, and the slice is timed through the partitions' timing views. Power and
IR drop rest on the macros' typical views and on the locked macro power.
Where two figures are given for the slice, the first is the base revision's
and the second the reduced one's.

| Target | Specification | 1.0625 GHz grade, 941 ps: runs `lane`, `exchange`, `slice-base`, `slice-reduced` | 1.2 GHz grade, 833 ps: runs `lane-1200`, `exchange-1200`, `slice-1200-base`, `slice-1200-reduced` | Check |
|---|---|---|---|---|
| Power at the workload | at 833 ps at most 20.4 / 105.4 / 204.1 mW (lane / exchange / slice), release 2.0's at 941 ps | lane 16.9 mW, exchange 85.0 mW, slice 169.8 / 170.0 mW (est.) | lane 18.9 mW, exchange 95.3 mW, slice 190.3 / 190.5 mW (est.) | sign-off, power and goals |
| Setup at SS, func | slack >= 0 | lane +114.1 ps, exchange +75.3 ps, slice +87.1 / +110.3 ps; flat +82.8 / +103.8 ps (est.) | lane +50.9 ps, exchange +50.5 ps, slice +33.1 / +51.1 ps; flat +28.8 / +44.6 ps (est.) | sign-off, slack; `make check-flat-timing` |
| Hold at FF | slack >= 0 | lane +5.9 ps, exchange +6.1 ps, slice +8.2 / +10.5 ps; flat +6.6 / +6.6 ps (est.) | the same | sign-off, slack; `make check-flat-timing` |
| Port registers' clock arrivals at SS | within 5% of the period of their mean | 32.4 / 26.7 ps of 47.05 ps | 32.4 / 26.7 ps of 41.65 ps | sign-off, clocks |
| Clock means across partitions | within 25 ps | 15.6 / 14.7 ps at SS, 12.2 / 11.7 ps at FF | the same | `make check-clock-skew` |
| Static IR drop | 0.5% each partition, 2.5% top | lane 0.14%, exchange 0.28%, slice 1.57% / 1.82% (est.) | lane 0.16%, exchange 0.31%, slice 1.77% / 2.06% (est.) | sign-off, ir |
| Throughput | >= 1.98 new samples per dimension per cycle | 2.00 | 2.00 | sign-off, bench (testbench run `test=workload`) |
| Latency to an interleaver bank | <= 15 cycles | 13 on every beat | 13 on every beat | `make check-latency` |
| -16 rule | an a priori LLR of -16 is read as -15 | the bench passes; the lane's fault without it fails the bench | the bench passes | sign-off, bench and faults |
| Reset lengths in the bench | at least the longer of 54 `clk` and 5 `pclk` cycles | 50.96 ns at the least | 50.15 ns at the least | `make sim`, `make sim CORE_PERIOD_PS=941` |
| SLVT share | <= 35% of cells | 3.7% overall; lane 5.8%, exchange 0.1%, top 2.9% (one layout) | the same | `make check-vt` |
| Die area, lane / exchange / slice | at most 4,500 / 13,550 / 51,600 um2 | 4,493.9 / 13,183.2 / 50,207.5 and 46,148.6 um2 | the same | sign-off, goals |
| Utilization, lane / exchange | 51.0 to 52% / 45.0 to 46%, spares in | 51.7% / 45.3% | the same | `make check-layout` |
| Channels between partitions | <= 12 um | 9.9 to 10.2 um | the same | `make check-layout` |
| Outline and pins | release 1.0's slice outline and every pin in both revisions | 1,785 of 1,785 pins and the die as listed, both revisions | the same | `make check-release-pins` |
| Lane and exchange GDS in both revisions | identical | identical on every layer | the same | `make check-identity` |
| DRC beyond a stock block, LVS | none, clean | 0 and clean at every level | the same | sign-off, drc and lvs |
| Coverage, mutants | 90% lines and branches; 26/30 and 14/20 | slice 100% and 100%; 28/30 and 20/20 (exchange, slice), 30/30 and 20/20 (lane) | the same | sign-off, coverage and mutants |

| Level | Cells, without taps and fill | Of them spare cells | Spare clusters |
|---|---|---|---|
| lane (each of four) | 9,107 | 156 (1.7%) | 12 |
| exchange | 17,777 | 312 (1.8%) | 24 |
| top's own, base / reduced | 16,384 / 16,278 | 234 | 18 / 18 |

Cells are sign-off's placed cells (the plan gave 21,000 / 22,500 / 10,000).
The spare mix, grid and ties are in the specification (Spare cells). The
clock checks and flat hold read the same at both periods, since the period
enters neither. For 64 slices the 1.2 GHz grade draws 12.2 W (190.5 mW a
slice), against 14.7 W in release 2.0 and 13.1 W at 1.0625 GHz.

### Closed

- All eight configurations pass sign-off with the release bars from a
  fresh clone of 74c2098, the three power goals of the 1.2 GHz grade
  included, with nothing open ([signoff/pending](signoff/pending) is
  empty), and `make checks` passes with flat timing, clock skew and latency
  run at both grades.
- The hand-off carries both revisions' GDS, LEF, Liberty, netlists and
  SPEF, the sign-off reports of both grades, and SDC by mode for each grade
  (`LEVEL.MODE.941ps.sdc`, `LEVEL.MODE.833ps.sdc`), with their checksums
  in runs record "Release 2.1".

### Open

- Every timing, power and IR figure is an estimate, since the kit's SRAM and
  register file have typical views only.
- The slice's worst setup paths at 833 ps have +33.1 ps (base) and +51.1 ps
  (reduced) in sign-off, and +28.8 / +44.6 ps flat. Hold at FF is the
  thinnest margin: +5.9 ps in the lane and +6.1 ps in the exchange, and +6.6
  ps flat.
- The reduced revision's IR drop at 833 ps rose to 2.06% of its 2.5%, from
  1.86% in release 2.0 at less power, at a cluster of slew buffers on the
  east edge (x = 320 um, y = 108 um). The cause was not traced.
- The tree builder makes more clock buffers than in release 2.0 for the
  same registers (142 against 112 in the lane), which costs 0.12 mW a lane
  and 0.08 mW in the exchange (runs record "Macro clock gates").
- Four mutants survive, each stated with its reason in runs record "Release
  2.1": a lane stage gate's test enable at 0, which no port can observe; the
  exchange's 15-beat start term, which never binds in this read-out; a
  store SRAM gate's enable at 1, which holds the gate open and changes power
  only; and an interleaver bank's write clock inverted, which writes the
  same word half a cycle later, before any read of it.
- An extrinsic LLR does not depend on its own a priori LLR, so a -16 shows
  only through the sample's other LLRs.
- The top's spare clusters lie in its channels and strips; the three grid
  cells over the exchange's middle have none.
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
| `bash .ci/run` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the 1200 configurations' lock and design checks and the slice's bench at 833 ps (the three run the same bench), the comparison of their design descriptions with the base ones and its bad input, the lane through placement at 833 ps, the macro gate stop's bad input on the placed lane, equivalence of the placed lane to the RTL, the early sign-off of every level by both grades' configurations, the floorplan check and the project's own Vt, scan, reset and latency checks with their bad inputs, and the bad inputs of the layout, flat timing and clock skew checks |
| `make synth-LEVEL` | synthesis of `lane`, `exchange` or `slice` |
| `make place`, `make finish`, `make gds` | floorplan, power grid, scan and placement; clock tree, routing and repair; GDS, for every level |
| `make checks` | the project's own checks, each with its bad input |
| `make sim` | the testbench in the simulator, one run for each entry of `designs/slice.json`, at `CORE_PERIOD_PS` |
| `make early` | the early sign-off of every level |
| `make` | the hand-off of both revisions in `build/handoff/base` and `build/handoff/reduced`: each level's GDS, LEF and SPEF, Liberty and clock arrivals by corner, netlist and SDC by mode, and the sign-off reports, with a `SHA256SUMS` file; a sign-off runs only where no run of its current files exists |
| `make signoff` | every level rebuilt to GDS with its views and signed off by all eight configurations, the project's checks at both grades and the slice's floorplan checks, then the hand-off, with independent steps side by side; `RELEASE=1` applies the release bars, and each step's log and time is in `build/logs` |
| `make power` | each level's power by group on the bench's sustained run at both grades, with the flow's own power analysis, in `build/power` (`make power-LEVEL` for one level at `CORE_PERIOD_PS`) |
| `make macro-pins-LEVEL` | clock arrival, setup and hold at every macro pin of the lane or the exchange and at its macro gates' enables, at SS and FF |
| `make register-activity` | the share of clock edges at which each register of lane XI, the exchange and the top changes on the sustained run, with the duty of its load condition |
| `make classes-LEVEL` | the worst setup path of each class on a built level at `CORE_PERIOD_PS`, with `CLASS_STAGE` = `place` or `finish` |
| `make doc-pictures` | the layout pictures in `doc/images` |
