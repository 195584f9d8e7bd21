# Demap lane partition, files and budgets of both grades

[files]
synth = "build/lane/synth/synth.v"
def = "build/lane/pnr/finish.def"
gds = "build/lane/pnr/finish.gds"

# Sample store SRAM, with the kit's abstract and typical view
[[macro]]
name = "fakeram7_256x34"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x34.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x34.lib" }
model = ["tb/macros/fakeram7_256x34.sv"]

# Interleaver bank, simulated in the slice's bench
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the physical flow swaps the flops for scan flops and stitches the chains after global placement"

# Partition budgets, shares of the core period against the mean clock arrival
# (specification, Port budgets)
[[timing.port]]
name = ["in_data*"]
modes = ["func"]
input_pct = [0.0, 53.2]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 55.8]
output_pct = [0.0, 55.8]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 69.1]
output_pct = [0.0, 69.1]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
