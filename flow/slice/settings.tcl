# Slice settings

set top_module dmp_slice
set level_macros {}
set macro_clock_pins {}
set level_blocks {lane exchange}

# Floorplan: die at about 2.1 to 1, the south band 8% of the height, rounded up to a
# row. The reduced revision loses the band and keeps the base coordinates, so
# its die starts at the band's top.
set revision base
if {[info exists ::env(PNR_REVISION)]} {
  set revision $::env(PNR_REVISION)
}
set south_band_top 12.42
if {$revision eq "base"} {
  set die_area {0 0 326.808 153.63}
  set core_area {1.08 1.08 325.728 152.55}
} elseif {$revision eq "reduced"} {
  set die_area [list 0 $south_band_top 326.808 153.63]
  set core_area [list 1.08 [expr {$south_band_top + 1.08}] 325.728 152.55]
} else {
  error "unknown revision $revision"
}

# Shift of the die's lower edge from the base revision, which the tracks,
# horizontal straps and south pins of the reduced revision make up for
set base_origin_y 0.0
set die_shift [expr {[lindex $die_area 1] - $base_origin_y}]

# Partitions: lower left corners on the pin tracks of M4 to M6 (x in 0.432 um, y in 0.192 um steps)
set partitions {
  u_lane_xi   dmp_lane       5.184  88.128 R0
  u_lane_xq   dmp_lane       5.184  17.472 R0
  u_lane_yi   dmp_lane      89.424  88.128 R0
  u_lane_yq   dmp_lane      89.424  17.472 R0
  u_exchange  dmp_exchange 173.664  17.472 R0
}
set max_channel 12.0
set block_halo 1.0

# Regions of the top's own cells. The sequencer sits in the channel between
# the lane rows, near the equalizer pins and the lanes' control pins. The
# first feedthrough stage fills the channel between the lane columns, which
# is 6.912 um wide from release 3.0, since each lane of the 256x34 store is
# 3.024 um wider and the exchange stays against the east edge.
set lane_channel {82.512 17.472 89.424 148.608}
set sequencer_region {41.04 77.952 78.84 88.128}
# The feedthrough's second stage stands in a strip along the east edge beside
# the ft_out pins, and the rest of the top's logic west of it. Spread over
# the whole north-east region, a second-stage register 150 um from its pin
# left ft_stage2_q to ft_out -9.9 ps at 833 ps in the reduced revision.
set north_east_region {173.664 116.032 307.152 152.55}
set east_region {307.152 116.032 325.728 152.55}
set channel_registers {ft_stage1_q*}
set sequencer_cells {u_sequencer.*}
set north_east_cells {u_tables.* u_status_counters.* u_status_cdc.* u_apb_regs.* u_cfg_cdc.* u_core_reset.* u_apb_reset.*}
set east_registers {ft_stage2_q*}

# The top's part of the paths at the exchange's control and status pins, in
# percent of the core period: the shares that the exchange's constraints leave
# the top (specification, Port budgets)
set partition_budgets {
  to   u_exchange {wr_* rd_* apr_drop*}              50.0
  from u_exchange {half_ok* apr_full*}              60.0
  from u_exchange {apr_frame* apr_start* apr_stray} 70.0
}

# Routing and pins
set min_routing_layer M2
set max_routing_layer M7
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}

# Pins by side: edge, stretch in um, port patterns. West, north and east pins
# stay above the south band, the equalizer handshake beside the sequencer and
# ft_out beside the north-east region. They gave the pins of release 1.0,
# whose list the floorplan now reads.
set release_pins release-1.0
set pin_groups {
  {left   79.0  87.0 {eq_valid eq_sof eq_ready}}
  {left   12.8 152.0 {eq_data* ft_in*}}
  {right  12.8 106.0 {dec_*}}
  {right 116.0 152.0 {ft_out*}}
  {top     2.0 324.0 {clk rst_n pclk presetn apb_*}}
  {bottom  2.0 324.0 {scan_*}}
}

set macro_rules {}

# The floorplan check counts the partitions' outlines as cells. The four
# lanes of the 256x34 store add 732 um2 on the same die, which takes the
# reduced revision from 73.8 to 75.5%, so the ceiling stands at 76%.
set utilization_limit 76

# Power grid: straps on M6 and M7, mesh on M8 and M9 for power only. M5
# straps in the top's own areas lie 2.16 um apart. At 4.32 um the clock
# buffers of the feedthrough's first stage, in the narrower lane channel of
# release 1.1, dropped 2.59% on VSS, 3 um of M1 and M2 rail from the nearest
# strap; at 2.16 um the same layout dropped 1.04% in a trial.
set m5_strap_pitch 2.16
set m6_strap_pitch 8.64
set m7_strap_pitch 10.8
set m7_exchange_pitch 4.32
set mesh_pitch 20.0
set mesh_width 1.6

# M8 runs at half the mesh pitch. At 833 ps the drop peaked at 16.6 mV
# (2.37%) on VSS in the west strip and the lane channel, whose current
# crosses 40 um of M8 from the nearest ground bumps; M8 carries no signal
# here, so its straps double at no cost to routing.
set m8_pitch 10.0

# Supply pins of the hand-off abstract, in pieces of half the mesh pitch
set supply_pin_layer M9
set abstract_pin_piece 10.0

# M8 and M9 carry no resistance in the kit's settings
set extra_layer_rc {M8 8.4e-3 M9 8.9e-3}

# Scan chains of the top's own flops: four in clk, one in pclk
set scan_chains {
  {clk scan_in[20] scan_out[20]}
  {clk scan_in[21] scan_out[21]}
  {clk scan_in[22] scan_out[22]}
  {clk scan_in[23] scan_out[23]}
  {pclk scan_in[24] scan_out[24]}
}
set first_stage_pattern *first_stage*

# Keep the chains in the order of location once the tree stands. Nine links in
# ten already share a leaf here, and an order by leaf joined leaves in
# different regions with long scan wires that took 1,300 setup buffers.
set scan_leaf_order 0

# Placement
set place_density 0.55

# Spare cells: 20 clusters of 13, about 1.75% of the top's 14,835 cells in
# the base revision of release 1.0
set spare_clusters 20
set spare_clock_port clk

# Clock tree: estimates on M5, a BUFx12f root, buffers only so that every leaf keeps the clock's sense
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 24

# Partition clock pins: clock, delay cells, tolerance in ps, most cells a pin
set block_clock_balance {
  clk
  {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
  5.0 6
}

# Repair margins in ps
set setup_margin 10
set hold_margin 5

# Flat timing read hold from the equalizer inputs into lane XI 8 ps worse
# than the top's view through the lane's timing model (-6.2 against +1.8 ps),
# so the top repairs hold at the partitions' clock pins with 10 ps more than
# the clock's own 8 ps of uncertainty
set block_hold_uncertainty 18

# On extracted wires the repair needs less in hand. Flat timing reads the
# feedthrough inputs' hold worse than sign-off at the top, because the mean
# clock arrival that the port budgets count from then takes in the
# partitions' registers: 2.6 ps at release 1.0, 4.9 ps in the reduced
# revision with the -16 rule, where sign-off also read 3.3 ps less than the
# repair had left. So hold keeps 12 ps.
set eco_setup_margin 5
set eco_hold_margin 12

# Sign-off read one pin at 0.330 ns where the repair on routed wires had left
# it under the 0.32 ns limit, so slew keeps 10% in hand there
set eco_slew_margin 10

# Scan paths from flop to flop need a hold buffer nearly each, so hold repair
# may add up to half the cell count
set hold_buffer_percent 50

# Routing
set layer_adjustment 0.25
