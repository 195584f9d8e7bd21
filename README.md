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

## Status

Both revisions are signed off: every level ends SIGNOFF PASS in its whole
sign-off run. The lane (commit 67bc646) and the exchange (commit 073df94) are
the same layouts in both revisions, and the slice passes in the base and the
reduced revision at commit b6b475e (runs records "Reset bypass removed, lane
signed off", "IR drop and partition clocks" and "Reduced revision"). The RTL
is frozen at commit 67bc646 (runs record "RTL freeze"). The figures below
come from those runs and from the project's checks on their signed-off
layouts; where two figures are given for the slice, the first is the base
revision's and the second the reduced one's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, func | 941 ps, slack >= 0 | lane +94.9 ps, exchange +49.1 ps, slice +100.0 / +75.6 ps; flat +91.2 / +80.9 ps | sign-off slack; `make check-flat-timing` |
| Hold at FF | slack >= 0 | lane +3.3 ps, exchange +3.3 ps, slice +7.9 / +3.7 ps; flat +3.3 / +3.3 ps | sign-off slack; `make check-flat-timing` |
| Throughput | >= 1.98 new samples per dimension per cycle | 2.00 | testbench run `test=workload` |
| Latency to an interleaver bank | <= 15 cycles | 13 on every beat | `make check-latency` |
| SLVT share | <= 35% of cells | 0.6% overall, 1.0% at most in a level | `make check-vt` |
| Utilization, lane / exchange | 52% / 46% | 50.0% / 45.7% | `make check-layout` |
| Channels between partitions | <= 12 um | 10.2 to 10.4 um | `make check-layout` |
| Clock means across partitions | within 25 ps | 16.1 / 10.8 ps at SS, 6.7 / 7.6 ps at FF | `make check-clock-skew` |
| Static IR drop | 0.5% each partition, 2.5% top | lane 0.18%, exchange 0.31%, slice 1.91% / 2.02% | sign-off ir |
| Reduced revision | south edge 8% up, pins, tracks and lanes in place | 12.42 um up; 1,733 pins in place, 52 scan pins at the same x | `make check-pins` |
| DRC beyond a stock block, LVS | none, clean | 0 and clean at every level (slice DRC on 109 of 544 windows) | sign-off drc, lvs |
| Coverage, mutants | 90% lines and branches; 26/30 and 14/20 | 100% and 100%; 28/30 and 20/20 | sign-off coverage, mutants at the slice |
| Cells, lane / exchange / top's own | 21,000 / 22,500 / 10,000 planned | 8,880 / 20,823 / 13,782 and 12,873 routed, without taps and fill | `make check-vt` |

No sign-off item is open ([signoff/pending](signoff/pending) is empty). The
known weaknesses, such as the two surviving mutants, are described in the
records under [runs/](runs/).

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
| `make` or `make handoff` | every level rebuilt to GDS, and its views (GDS, LEF, Liberty by corner, netlist, SPEF, SDC) collected in `build/handoff/base` |
| `make signoff` | every level rebuilt to GDS and its whole sign-off, one level at a time, then `make checks` on the signed-off layouts |
