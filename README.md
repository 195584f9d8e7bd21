# Catbird-DMP demapper slice

The slice is one of the 64 iterative PAS-64QAM soft demappers of a 1.6T
coherent DSP. It demaps the four real dimensions of one dual-polarization
carrier, each an 8-PAM symbol, in a first pass and again with the FEC
decoder's a priori LLRs, and interleaves the 5-bit extrinsic LLRs toward the
decoder. It is built in ASAP7 at 941 ps (1.0625 GHz, SS, 0.63 V, 100 C) as four
hardened lane partitions, one exchange partition with eight register-file
banks, and a top with the APB3 register file, the frame sequencer and a 512-bit
feedthrough.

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

Each release builds from its own commit. Release 1.2's `make signoff
RELEASE=1` rebuilds release 1.1 from its unchanged RTL and scripts, signs it
off, makes the ECO on its routed lane and signs off the ECO's configurations
(`lane-eco`, `slice-eco-base`, `slice-eco-reduced`).

## Release 1.2

Release 1.2 is commit 40ab731. On a fresh clone of that commit,
`make signoff RELEASE=1` (72 minutes) ended SIGNOFF PASS with the release bars on all
seven configurations: the lane, the exchange and both slice revisions of
release 1.1, and the patched lane and both slice revisions with it. The
project's checks passed, among them the ECO's start against release 1.1's
checksums, the partition identity of both revisions with the patched lane
and the pin lists of release 1.0, and both releases' hand-off was built
(runs record "Release 1.2"). Where two figures are given for the slice, the
first is the base revision's and the second the reduced one's.

Figures marked (est.) are estimates. The SRAM and register-file macros have
typical timing views only, so timing at the lane and the exchange rests on
them, and the slice is timed through the partitions' timing views. Power and
IR drop rest on the macros' typical views and on the locked macro power.

| Target | Specification | Release 1.2 | Run |
|---|---|---|---|
| Setup at SS, func | 941 ps, slack >= 0 | lane +94.8 ps, exchange +82.4 ps, slice +54.7 / +79.4 ps (est.); flat +47.3 / +75.0 ps (est.) | release sign-off, slack; `make check-flat-timing-eco` |
| Hold at FF | slack >= 0 | lane +6.2 ps, exchange +5.6 ps, slice +8.4 / +8.1 ps (est.); flat +6.6 / +6.6 ps (est.) | release sign-off, slack; `make check-flat-timing-eco` |
| Metal-only ECO | no cell added, removed, resized or moved; only wires and vias | 0 / 0 / 0 / 0 at the lane, 132 nets routed again; the top's layout unchanged (25 of 25 frozen items) | release sign-off, frozen and goals |
| ECO function | the patched netlist equals the patched RTL | equiv and rtl pass, register by register; the lane without the change fails the bench | release sign-off, equiv, rtl and faults |
| Throughput | >= 1.98 new samples per dimension per cycle | 2.00 | release sign-off, bench (testbench run `test=workload`) |
| Latency to an interleaver bank | <= 15 cycles | 13 on every beat | `make check-latency` |
| SLVT share | <= 35% of cells | 0.7% overall, 1.8% at most in a level | `make check-vt` |
| Die area, lane / exchange / slice | at most 4,500 / 13,550 / 51,600 um2 | 4,493.9 / 13,183.2 / 50,207.5 and 46,148.6 um2 | release sign-off, goals |
| Utilization, lane / exchange | 51.0 to 52% / 45.0 to 46%, spares in | 51.6% / 45.5% | `make check-layout` |
| Channels between partitions | <= 12 um | 9.9 to 10.2 um | `make check-layout` |
| Clock means across partitions | within 25 ps | 7.6 / 14.6 ps at SS, 9.5 / 6.7 ps at FF (release 1.1's tree) | `make check-clock-skew` |
| Static IR drop | 0.5% each partition, 2.5% top | lane 0.14%, exchange 0.31%, slice 2.01% / 2.10% (est.) | release sign-off, ir |
| Power at the workload | | lane 20.4 mW, exchange 105.3 mW, slice 203.0 / 202.8 mW (est.) | release sign-off, power |
| Outline and pins | release 1.0's slice outline and every pin in both revisions | 1,785 of 1,785 pins and the die as listed, both revisions | `make check-release-pins` |
| Lane GDS in both revisions | identical | the patched lane and the exchange identical on every layer, in both revisions and against their own GDS | `make check-identity-eco` |
| DRC beyond a stock block, LVS | none, clean | 0 and clean at every level | release sign-off, drc and lvs |
| Coverage, mutants | 90% lines and branches; 26/30 and 14/20 | 100% and 100%; 29/30 and 20/20 | release sign-off, coverage and mutants |

| Level | Cells, without taps and fill | Of them spare cells | Spare clusters |
|---|---|---|---|
| lane (each of four) | 9,100 | 156 (1.7%), 48 of them used by the ECO | 12 |
| exchange | 18,172 | 312 (1.7%) | 24 |
| top's own, base / reduced | 16,110 / 14,456 | 234 (1.5% / 1.6%) | 18 / 18 |

Cells are sign-off's placed cells (the plan gave 21,000 / 22,500 / 10,000).
The spare mix, grid and ties are in the specification (Spare cells), and
the ECO in its own section (A priori LLR of -16). The fix changes the lane's
masks V1 to M5 (V1, M2, V2, M3, V3, M4, V4, M5) and no layer up to M1
(`make eco-layers`).

### Closed

Both releases are signed off. Release 1.1 passed `signoff run --release` at
every level of both revisions from commit a85290b (runs record "Release
1.1"), and release 1.2 passed it on all seven configurations from one fresh
clone. The ECO starts from release 1.1's rebuilt layouts, whose GDS equal
release 1.1's hand-off checksums, uses spare cells only and changes only
wires and vias. Both revisions take the same patched lane. No sign-off item is
open ([signoff/pending](signoff/pending) is empty).

### Open

- Every timing, power and IR figure is an estimate, since the kit's SRAM and
  register file have typical views only.
- The ECO pairs LLRs with clusters nearest first, and all twelve clusters of
  the lane are used, so the last patches sit up to 98 um from their flops.
  Their paths keep +173 ps of setup at SS. A second fix in the lane's logic
  has two NAND2, two NOR2, one INV, AO21, XOR2, BUF and scan flop per cluster
  left, and no OA21.
- Sign-off's mutant draw put no mutant in the new logic. Mutants made by
  hand there were all caught by the bench (runs record "A priori LLR of -16
  as a metal ECO"). An extrinsic LLR does not depend on its own a priori
  LLR, so a -16 shows only through the sample's other LLRs.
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
under /var/cache, or let make create it as a plain folder.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the ECO configurations' lock, design and bench checks, the lane through placement, equivalence of the placed lane to the RTL, the early sign-off of every level, the floorplan check and the project's own Vt, scan, reset and latency checks with their bad inputs, and the bad inputs of the layout, flat timing and clock skew checks |
| `make synth-LEVEL` | synthesis of `lane`, `exchange` or `slice` |
| `make place`, `make finish`, `make gds` | floorplan, power grid, scan and placement; clock tree, routing and repair; GDS, for every level |
| `make checks` | the project's own checks, each with its bad input |
| `make sim` | the testbench in the simulator, one run for each entry of `designs/slice.json` |
| `make early` | the early sign-off of every level |
| `make` | the hand-off of both revisions of release 1.1 in `build/handoff/base` and `build/handoff/reduced`, and of release 1.2 in `build/handoff-1.2/base` and `build/handoff-1.2/reduced`: each level's GDS, LEF and SPEF, Liberty and clock arrivals by corner, netlist and SDC by mode, and the sign-off reports, with a `SHA256SUMS` file; a sign-off runs only where no run of its current files exists |
| `make eco-lane`, `make eco-slice` | the ECO of release 1.2: the patched sources, their synthesis, the patched routed lane with its GDS and views, and the slice's GDS with it (`SLICE_REVISION`) |
| `make signoff` | every level of release 1.1 rebuilt to GDS with its views and signed off, the ECO made and its configurations signed off, the project's checks, then both releases' hand-off, with independent steps side by side; `RELEASE=1` applies the release bars, and each step's log and time is in `build/logs` |
| `make doc-pictures` | the layout pictures in `doc/images` |
