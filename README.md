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

## Release 1.0

Release 1.0 is commit bfa7f31. On a fresh clone of that commit,
`make signoff RELEASE=1` rebuilt every level of both revisions from the RTL,
and `signoff run --release` ended SIGNOFF PASS on the lane, the exchange and
the slice in its base and reduced revisions. The project's checks passed on
the signed-off layouts, among them the partition layout identity of both
revisions and the pin comparison, and the hand-off of both revisions was
built with its checksums (runs record "Release 1.0"). Every figure below
comes from that run, and the commits after it change only documents and
records. Where two figures are given for the slice, the first is
the base revision's and the second the reduced one's.

Figures marked (est.) are estimates. The SRAM and register-file macros have
typical timing views only, so timing at the lane and the exchange rests on
them, and the slice is timed through the partitions' timing views. Power and
IR drop rest on the macros' typical views and on the locked macro power.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, func | 941 ps, slack >= 0 | lane +69.6 ps, exchange +72.3 ps, slice +26.1 / +34.5 ps (est.); flat +21.5 / +38.3 ps (est.) | release sign-off, slack; `make check-flat-timing` |
| Hold at FF | slack >= 0 | lane +3.7 ps, exchange +5.4 ps, slice +6.2 / +11.5 ps (est.); flat +4.1 / +4.1 ps (est.) | release sign-off, slack; `make check-flat-timing` |
| Throughput | >= 1.98 new samples per dimension per cycle | 2.00 | release sign-off, bench (testbench run `test=workload`) |
| Latency to an interleaver bank | <= 15 cycles | 13 on every beat | `make check-latency` |
| SLVT share | <= 35% of cells | 0.5% overall, 1.7% at most in a level | `make check-vt` |
| Die area, lane / exchange / slice | at most 4,500 / 13,550 / 51,600 um2 | 4,454.7 / 13,103.3 / 50,207.5 and 46,148.6 um2 | release sign-off, goals |
| Utilization, lane / exchange | 51.0 to 52% / 45.0 to 46% | 51.5% / 45.8% | `make check-layout` |
| Channels between partitions | <= 12 um | 10.2 to 10.6 um | `make check-layout` |
| Clock means across partitions | within 25 ps | 11.4 / 17.2 ps at SS, 12.0 / 6.0 ps at FF | `make check-clock-skew` |
| Static IR drop | 0.5% each partition, 2.5% top | lane 0.19%, exchange 0.31%, slice 1.99% / 2.09% (est.) | release sign-off, ir |
| Power at the workload | | lane 20.3 mW, exchange 105.5 mW, slice 201.7 / 202.1 mW (est.) | release sign-off, power |
| Reduced revision | south edge 8% up, pins, tracks and lanes in place | 12.42 um up; 1,733 pins in place, 52 scan pins at the same x | `make check-pins` |
| Lane GDS in both revisions | identical | lane and exchange identical on 47 layers, in both revisions and against their own GDS | `make check-identity` |
| DRC beyond a stock block, LVS | none, clean | 0 and clean at every level | release sign-off, drc and lvs |
| Coverage, mutants | 90% lines and branches; 26/30 and 14/20 | 100% and 100%; 29/30 and 20/20 | release sign-off, coverage and mutants at the slice |
| Cells, lane / exchange / top's own | 21,000 / 22,500 / 10,000 planned | 8,819 / 18,143 / 14,835 and 15,693 routed, without taps and fill | release sign-off, placement |

### Closed

Every exit criterion of the requirements is met. Both revisions reach SIGNOFF
PASS at every level with the release bars, the pin comparison shows no change
on the west, north and east edges, the lane's and the exchange's layouts are
identical in both revisions, and `make` builds the hand-off of both
revisions: GDS, LEF, Liberty and SPEF by corner, netlist and SDC by mode of
every level, the sign-off reports and the runs tables. No sign-off item is
open ([signoff/pending](signoff/pending) is empty).

### Open

- Every timing, power and IR figure is an estimate, since the kit's SRAM and
  register file have typical views only.
- The base revision's setup margin is thin (+26.1 ps), on feedthrough inputs
  that cross a lane on M6, where no buffer can stand.
- Two mutants survive: the lane's clock gate test enable, which no port can
  observe, and the exchange's 15-beat start term, which never binds in this
  read-out (specification, Clocks, resets and modes; Output buffer and slot
  start rule).
- The testbench's runs took 32.8 to 38.2 s in the release run, within
  sign-off's 40 s aim, but up to 44.8 s in earlier runs on a busier machine.
  The FRAMES counter's wrap at 65,536 is not simulated.
- DRC runs on a sample of each die's windows (slice 106 of 528 and 99 of
  495), as sign-off draws them.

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
| `bash .ci/run` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the lane through placement, equivalence of the placed lane to the RTL, the early sign-off of every level, the floorplan check and the project's own Vt, scan, reset and latency checks with their bad inputs, and the bad inputs of the layout, flat timing and clock skew checks |
| `make synth-LEVEL` | synthesis of `lane`, `exchange` or `slice` |
| `make place`, `make finish`, `make gds` | floorplan, power grid, scan and placement; clock tree, routing and repair; GDS, for every level |
| `make checks` | the project's own checks, each with its bad input |
| `make sim` | the testbench in the simulator, one run for each entry of `designs/slice.json` |
| `make early` | the early sign-off of every level |
| `make` | the hand-off of both revisions in `build/handoff/base` and `build/handoff/reduced`: each level's GDS, LEF, Liberty, clock arrivals and SPEF by corner, netlist and SDC by mode, and the sign-off reports, with a `SHA256SUMS` file; a level's sign-off runs only where no run of its current files exists |
| `make signoff` | every level rebuilt to GDS with its views, the whole sign-off of the lane, the exchange and both slice revisions (the partitions' runs beside the slice layouts, the two slice runs beside each other), the project's checks, then the hand-off; `RELEASE=1` applies the release bars, and each step's log and time is in `build/logs` |
| `make doc-pictures` | the layout pictures in `doc/images` |
