# Demap lane partition after the metal ECO of release 1.2
#
# The lane of release 1.1 with an a priori LLR of -16 read as -15, patched
# in spare cells on its routed layout. The rest is as in the lane's own
# configuration.

include = "signoff/lane.limits.toml"
name = "lane-eco"
design = "designs/lane-eco.json"

[files]
synth = "build/lane-eco/synth/synth.v"
def = "build/lane-eco/pnr/finish.def"
gds = "build/lane-eco/pnr/finish.gds"

# Only wires and vias may change from release 1.1's routed lane
[frozen]
start = "build/lane/pnr/finish.def"
keep = ["placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "a metal-only ECO in the lane's spare cells"

# The bench must catch a lane without the change
[[fault]]
name = "change_taken_out"
build = "cp rtl/dmp_demap_engine.sv build/eco/src/rtl/dmp_demap_engine.sv"
fails = "bench"

# Sample store SRAM, with the kit's abstract and typical view
[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["tb/macros/fakeram7_256x32.sv"]

# Interleaver bank, simulated in the slice's bench
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the physical flow swaps the flops for scan flops and stitches the chains after global placement"

# Partition budgets, against the mean clock arrival
[[timing.port]]
name = ["in_data*"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.525]
output_ns = [0.0, 0.525]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# The ECO's own targets: no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
