# Lane settings

set top_module dmp_lane
set level_macros {fakeram7_256x32}
set level_blocks {}

# Floorplan
set die_area {0 0 104.976 66.96}
set core_area {1.08 1.08 103.896 65.88}
set macro_halo 2.0
set utilization_limit 65

# SRAMs along the south edge, a whole number of supply pin periods apart
set sram_pitch 42.24
set hold_buffer_band 3.0
set macro_rules {
  {fakeram7_256x32 R270 top}
}

# Routing and pins
set min_routing_layer M2
set max_routing_layer M5
set pin_hor_layers {M4}
set pin_ver_layers {M5}

# Pins by side: edge, stretch in um, port patterns
set pin_groups {
  {left   4  62 {in_data*}}
  {right  4  62 {ext_data* apr_data*}}
  {top    4 100 {clk ctl_* tbl_*}}
  {bottom 88 102 {scan_*}}
}

# Power grid, straps on the SRAM supply pin period (0.768 um), four periods apart
set supply_pin_layer M5
set strap_pitch 3.072
set strap_offset 0.756

# Scan chains, one entry per chain: clock port, scan input, scan output
set scan_chains {
  {clk scan_in[0] scan_out[0]}
  {clk scan_in[1] scan_out[1]}
  {clk scan_in[2] scan_out[2]}
  {clk scan_in[3] scan_out[3]}
}
set first_stage_pattern *first_stage*

# Placement
set place_density 0.62

# Clock tree: estimates on M5, a BUFx12f root, buffers only so that every leaf keeps the clock's sense
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 24

# Repair margins in ps
set setup_margin 10
set hold_margin 10

# Routing
set layer_adjustment 0.25
