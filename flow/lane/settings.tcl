# Lane settings

set top_module dmp_lane
set level_macros {fakeram7_256x34}
set macro_clock_pins {clk}
set level_blocks {}

# Floorplan, sized for 51.5 to 52% at the finish with the spare cells. The
# 256x34 SRAMs are 0.57 um wider than the 256x32 ones of release 2.1 (47.9 um2
# for the pair), and with the parity check the routed lane comes to about
# 2,295 um2 against 2,206 um2. The height stays 60.48 um, because the reduced
# revision has no room for a taller lane stack, so the core widens. The die
# width stays a whole number of 0.432 um steps, the grid of the lanes' corners
# in the slice. At 179 steps (77.328 um, 4,677 um2) the core of 4,446.8 um2
# holds 2,295 um2 at 51.6%. At 178 steps the lane would sit at 51.9%, within
# one repair swing of the 52% limit, since the routed repair moves the area by
# up to 25 um2 as scan endpoints end above or under their hold margin. At 51%
# the die would be 78.2 um wide, over the outline of 4,700 um2. The core keeps
# 0.54 um to the west and east edges, since margins of 1.08 um would take the
# die past that outline.
set die_area {0 0 77.328 60.48}
set core_area {0.54 1.08 76.788 59.4}
set macro_halo 2.0
set utilization_limit 52

# The SRAMs stand upright at the south end of the west and east edges, pins
# facing the logic. Turned on their side, their pins lie on M4 beside their
# own supply pins and could not be routed.
set srams {
  u_store.u_sram_lo MY west
  u_store.u_sram_hi R0 east
}
set hold_buffer_band 3.0
set macro_rules {
  {fakeram7_256x34 u_store.u_sram_lo MY right}
  {fakeram7_256x34 u_store.u_sram_hi R0 left}
}

# Routing and pins
set min_routing_layer M2
set max_routing_layer M5
set pin_hor_layers {M4}
set pin_ver_layers {M5}

# Pins by side: edge, stretch in um, port patterns. West and east pins stay
# north of the SRAMs. The parity errors leave at the east end of the north
# edge, toward the top's counters in the north-east region.
set pin_groups {
  {left   45.5 58.5 {in_data*}}
  {right  45.5 58.5 {ext_data* apr_data*}}
  {top     2.0 72.0 {clk ctl_* tbl_*}}
  {top    72.5 75.0 {store_error*}}
  {bottom 12.0 61.5 {scan_*}}
}

# Power grid, ground first, power 0.384 um east of it
set supply_pin_layer M5

# Longest piece of a supply pin in the abstract, half the top's strap pitch over the partition
set abstract_pin_piece 4.32
set strap_pitch 3.072
set strap_offset 0.756
set straps {VSS 0.756 VDD 1.14}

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
set place_density 0.62

# Spare cells: 12 clusters of 13, about 1.75% of the 8,819 cells of release 1.0
set spare_clusters 12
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
