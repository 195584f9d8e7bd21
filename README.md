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
| 3.0 | REL30_COMMIT | the store parity derivative: 256x34 SRAMs in every lane, erasure of a failing half-word and its counts over APB | runs "Release 3.0" |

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

RELEASE_RUN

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

TARGET_TABLE

### Closed

CLOSED

### Open

OPEN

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
