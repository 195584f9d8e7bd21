# Catbird-DMP demapper slice

The slice is one of the 64 iterative PAS-64QAM soft demappers of a 1.6T
coherent DSP. It demaps the four real dimensions of one dual-polarization
carrier, each an 8-PAM symbol, in a first pass and again with the FEC
decoder's a priori LLRs, and interleaves the 5-bit extrinsic LLRs toward the
decoder. It is built in ASAP7 at 941 ps (1.0625 GHz, SS, 0.63 V, 100 C) as four
hardened lane partitions, one exchange partition with eight register-file
banks, and a top with the APB3 register file, the frame sequencer and a 512-bit
feedthrough.

![Slice after placement](doc/images/slice.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review findings are in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. The RTL is complete at full size, the testbench
passes, and every level is synthesized and placed. Clock trees, routing, GDS
and the whole sign-off runs are not done yet, and RTL freeze is not declared.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 941 ps, slack >= 0 | placed: lane +82.0 ps, exchange +107.4 ps, slice -23.2 ps (ideal clocks) | placement, commit of "Register the sequencer's last-beat flag" |
| Hold at FF | >= 0 | placed, before hold repair: lane -9.9 ps, exchange -14.5 ps, slice -6.8 ps | same placement |
| Throughput | >= 1.98 new samples per dimension per cycle | 2.00 | testbench run `test=workload` |
| Latency to an interleaver bank | <= 15 cycles | 13 by construction (specification, Pipeline and latency); not yet measured by a script | |
| Cells, lane / exchange / top's own | 21,000 / 22,500 / 10,000 planned | 7,859 / 12,419 / 3,952 | synthesis in CI |
| SLVT share | <= 35% of cells | lane 2.8%, exchange 4.2%, top 0.1% | synthesis in CI |
| Utilization, lane / exchange | 52% / 46% | 31.5% / 47.2% on the trial outline | placement |
| Channels between partitions | <= 12 um | 10 um | placement |
| Static IR drop | 3% (2.5% top, 0.5% each partition) | not run | |
| DRC, LVS | clean | not run | |

Open items are listed in [signoff/pending](signoff/pending) and in the runs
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
| `bash .ci/run` | the test command: sign-off's lock, design, bench and mutant checks, the lane through placement, equivalence of the placed lane to the RTL, the early sign-off of every level, the floorplan check and the project's own Vt, scan, reset and latency checks, each with its bad input |
| `make synth-LEVEL` | synthesis of `lane`, `exchange` or `slice` |
| `make place` | floorplan, power grid, scan and placement of every level |
| `make sim` | the testbench in the simulator, one run for each entry of `designs/slice.json` |
| `make early` | the early sign-off of every level |
| `make signoff` | the whole sign-off of every level, one at a time |
