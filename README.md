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
in [doc/interface.rst](doc/interface.rst), and the review findings are in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. The RTL and the testbench are complete at full
size, and every level of the base revision is routed to GDS on an outline
derived from its measured area. The lane is signed off (SIGNOFF PASS, runs
record "Reset bypass removed, lane signed off"). The exchange and the slice
end SIGNOFF OPEN on their static IR drop (and the slice on its levels and
record items), runs records "Exchange figures recorded" and "Whole sign-off
of the slice". RTL freeze is not declared, and the reduced revision is not
built. The figures
below come from the whole sign-off runs at commit a67c30a ("First routed pass
of every level"), and for the slice from its rebuild at commit 67bc646,
unless the row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, func | 941 ps, slack >= 0 | lane +94.9 ps, exchange +72.1 ps, slice +92.1 ps | sign-off slack |
| Hold at FF | slack >= 0 | lane +3.3 ps, exchange +3.1 ps, slice +4.6 ps | sign-off slack |
| Throughput | >= 1.98 new samples per dimension per cycle | 2.00 | testbench run `test=workload` |
| Latency to an interleaver bank | <= 15 cycles | 13 on every beat | `make check-latency` |
| SLVT share | <= 35% of cells | 0.6% overall | `make check-vt` |
| Utilization, lane / exchange | 52% / 46% | 50.0% / 45.9% | sign-off placement |
| Channels between partitions | <= 12 um | 10.2 and 10.4 um | slice floorplan, checked by `make floorplan-check` |
| Static IR drop | 0.5% each partition, 2.5% top | lane 0.18%, exchange 0.68%, slice 7.84% | sign-off ir |
| DRC beyond a stock block, LVS | none, clean | 0 and clean at every level (slice DRC on 109 of 544 windows) | sign-off drc, lvs |
| Coverage, mutants | 90% lines and branches; 26/30 and 14/20 | 100% and 100%; 28/30 and 20/20 | sign-off coverage, mutants at the slice |
| Cells, lane / exchange / top's own | 21,000 / 22,500 / 10,000 planned | 8,880 / 21,247 placed, 3,952 synthesized | sign-off placement, synthesis |

Open items are listed with their figures in [signoff/pending](signoff/pending)
and described in the records under [runs/](runs/).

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
| `bash .ci/run` | the test command: sign-off's lock, design, bench and mutant checks, the lane through placement, equivalence of the placed lane to the RTL, the early sign-off of every level, the floorplan check and the project's own Vt, scan, reset and latency checks, each with its bad input |
| `make synth-LEVEL` | synthesis of `lane`, `exchange` or `slice` |
| `make place`, `make finish`, `make gds` | floorplan, power grid, scan and placement; clock tree, routing and repair; GDS, for every level |
| `make checks` | the project's own checks, each with its bad input |
| `make sim` | the testbench in the simulator, one run for each entry of `designs/slice.json` |
| `make early` | the early sign-off of every level |
| `make signoff` | the whole sign-off of every level, one at a time |
