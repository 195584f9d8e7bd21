# LLR exchange partition, files and budgets of both grades

[files]
synth = "build/exchange/synth/synth.v"
def = "build/exchange/pnr/finish.def"
gds = "build/exchange/pnr/finish.gds"

# Interleaver and de-interleaver banks, with the kit's abstract and typical view
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/macros/fakeregfile_128x64.sv"]

# Sample store SRAM, simulated in the slice's bench
[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the physical flow swaps the flops for scan flops and stitches the chains after global placement"

# Partition budgets, shares of the core period against the mean clock arrival
# (specification, Port budgets)
[[timing.port]]
name = ["core_rst"]
modes = ["func"]
input_pct = [0.0, 31.9]

[[timing.port]]
name = ["wr_*", "rd_*", "apr_drop*"]
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["half_ok*", "apr_full*"]
modes = ["func"]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["apr_frame*", "apr_start*", "apr_stray"]
modes = ["func"]
output_pct = [0.0, 70.0]

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_pct = [0.0, 45.2]
output_pct = [0.0, 45.2]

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
