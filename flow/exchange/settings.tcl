# Exchange settings

set top_module dmp_exchange
set level_macros {fakeregfile_128x64}
set macro_clock_pins {wclk rclk}
set level_blocks {}

# Floorplan, sized for 45.5% at the finish with the spare cells. Two rows
# taller than release 1.0's, which reached 45.8% without them.
set die_area {0 0 147.96 89.1}
set core_area {1.08 1.08 146.88 88.02}
set macro_halo 2.0
set utilization_limit 46

# Banks upright in two rows, interleaver on the north edge and de-interleaver
# on the south edge, pins facing west into a channel of their own. Each bank's
# pins lie midway between two M5 tracks, so the router reaches them on M4. A
# bank whose pins sat on M5 tracks got vias on its pin column beside the
# supply straps, and its corner pins shorted to its M4 ground bar.
set bank_first_x 23.544
set bank_pitch 30.816
set interleaver_pattern u_interleave.*
set deinterleaver_pattern u_deinterleave.*
set hold_buffer_band 3.0
set macro_rules {
  {fakeregfile_128x64 * R0 left}
}

# Routing and pins
set min_routing_layer M2
set max_routing_layer M6
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5}

# Pins by side: edge, stretch in um, port patterns
set pin_groups {
  {left    4 84 {lane_ext_data* lane_apr_data*}}
  {right   4 84 {dec_*}}
  {top     4 143 {clk core_rst wr_* rd_* apr_* half_ok*}}
  {bottom  4 22 {scan_*}}
}

# Power grid
set supply_pin_layer M6

# Longest piece of a supply pin in the abstract, half the top's strap pitch over the partition
set abstract_pin_piece 2.16
set m6_strap_pitch 4.32

# The IR solver draws each bank's current at the middle of its M4 supply bars,
# so an M5 pair straddles every bank's center line. With 2.976 um between
# pairs, bank 1 sat midway between two of them and dropped 0.67%; 22 pairs a
# bank pitch, one over each center, dropped 0.31% in a trial on the routed
# exchange.
set m5_strap_pitch [expr {$bank_pitch / 22}]
set bank_half_width 4.18
set m5_pair_half_pitch 0.096
set m5_strap_offset [expr {fmod($bank_first_x + $bank_half_width - $m5_pair_half_pitch - [lindex $core_area 0], $m5_strap_pitch)}]
set straps [list VSS $m5_strap_offset VDD [expr {$m5_strap_offset + 2 * $m5_pair_half_pitch}]]

# Scan chains, one entry per chain: clock port, scan input, scan output
set scan_chains {
  {clk scan_in[0] scan_out[0]}
  {clk scan_in[1] scan_out[1]}
  {clk scan_in[2] scan_out[2]}
  {clk scan_in[3] scan_out[3]}
}
set first_stage_pattern *first_stage*

# Stitch the chains again by clock leaf once the tree stands
set scan_leaf_order 1

# Placement
set place_density 0.60

# Spare cells: 24 clusters of 13, about 1.75% of the 18,143 cells of release 1.0
set spare_clusters 24
set spare_clock_port clk

# Clock tree: estimates on M5, a BUFx12f root, buffers only so that every leaf keeps the clock's sense
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 24

# Repair margins in ps
set setup_margin 10
set hold_margin 5

# On extracted wires the repair needs less in hand
set eco_setup_margin 5
set eco_hold_margin 2

# Scan paths from flop to flop need a hold buffer nearly each, so hold repair
# may add up to half the cell count
set hold_buffer_percent 50

# Routing
set layer_adjustment 0.25
