# Demapper slice, top level, files and budgets of both grades

[files]
synth = "build/slice/synth/synth.v"
def = "build/slice-$revision/pnr/finish.def"
gds = "build/slice-$revision/pnr/finish.gds"

# Memories inside the partitions
[[macro]]
name = "fakeram7_256x34"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x34.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x34.lib" }
model = ["tb/macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the physical flow swaps the flops for scan flops and stitches the chains after global placement"

# The core reset enters a two-flop synchronizer in mission mode; presetn is synchronous to pclk
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is synchronized on both edges by a dmp_sync in the clk domain"

# Configuration and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.request_q", "u_tables.cfg_ack", "u_tables.core_request", "u_status_cdc.request_q", "u_status_cdc.ack_q"]
reason = "four-phase request and acknowledge flags, each into a two-flop dmp_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.cfg_data", "u_status_cdc.held_q"]
reason = "held data, loaded only while request and acknowledge are low and the loading side is out of reset, and taken under the synchronized request"

# The APB reset is synchronous to pclk and takes the APB budget
[[timing.port]]
name = ["presetn"]
modes = ["func"]
input_ns = [0.0, 4.0]

# The pclk chain's scan ports take the APB budget
[[timing.port]]
name = ["scan_in[24]", "scan_out[24]"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports in mission mode, where only the last flop of each chain reaches
# its output, at half the core period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Metric limits of the demap engine, which only a narrower METRIC_WIDTH can reach
[[coverage.exclude]]
module = "dmp_demap_engine"
text = ["if (sum > METRIC_MAX) begin", "end else if (sum < METRIC_MIN) begin"]
reason = "at METRIC_WIDTH 12 the sum and the limits have the same 12 bits, and the unlimited metric lies in -1589 to 944 (specification, Demap arithmetic), so no input drives a metric past either limit"

[[allow]]
what = "constant_output"
names = ["apb_pready"]
reason = "the register file has no wait states, so PREADY is always 1 (interface, APB registers)"
