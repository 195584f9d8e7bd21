# Demapper slice after the metal ECO of release 1.2
#
# The top of release 1.1, laid out as before, with the patched lane, timed
# again through the patched lane's views. The rest is as in the slice's own
# configuration.

include = ["signoff/slice.limits.toml", "signoff/slice-$revision.power.toml"]
name = "slice-eco-$revision"
design = "designs/slice-eco.json"

[vars]
revision = "base"

# The patch leaves the top's own RTL as it was, so its netlist is release 1.1's
[files]
synth = "build/slice/synth/synth.v"
def = "build/slice-$revision-eco/finish.def"
gds = "build/slice-$revision-eco/finish.gds"

# The top's layout is release 1.1's
[frozen]
start = "build/slice-$revision/pnr/finish.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the ECO changes only the lane, whose own configuration holds its layout"

# Hardened partitions, with the physical flow's abstracts and the patched lane
[[macro]]
name = "dmp_lane"
lef = "build/lane-eco/pnr/abstract/lane.lef"
gds = "build/lane-eco/pnr/finish.gds"
lib = { slow = "build/lane-eco/pnr/abstract/lane_ss.lib", typical = "build/lane-eco/pnr/abstract/lane_tt.lib", fast = "build/lane-eco/pnr/abstract/lane_ff.lib" }

[[macro]]
name = "dmp_exchange"
lef = "build/exchange/pnr/abstract/exchange.lef"
gds = "build/exchange/pnr/finish.gds"
lib = { slow = "build/exchange/pnr/abstract/exchange_ss.lib", typical = "build/exchange/pnr/abstract/exchange_tt.lib", fast = "build/exchange/pnr/abstract/exchange_ff.lib" }

# Memories inside the partitions
[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/macros/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice.shift.sdc"]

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
reason = "held data, loaded only while request and acknowledge are low and taken under the synchronized request"

# The APB reset is synchronous to pclk and takes the APB budget
[[timing.port]]
name = ["presetn"]
modes = ["func"]
input_ns = [0.0, 4.0]

# Scan ports in mission mode, where only the last flop of each chain reaches its output
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Metric limits of the demap engine, which only a narrower METRIC_WIDTH can reach
[[coverage.exclude]]
module = "dmp_demap_engine"
text = ["if (sum > METRIC_MAX) begin", "end else if (sum < METRIC_MIN) begin"]
reason = "at METRIC_WIDTH 12 the sum and the limits have the same 12 bits, and the unlimited metric lies in -1589 to 944 (specification, Demap arithmetic), so no input drives a metric past either limit"

[[allow]]
what = "constant_output"
names = ["apb_pready"]
reason = "the register file has no wait states, so PREADY is always 1 (interface, APB registers)"
