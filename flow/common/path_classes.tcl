# Worst path of each class

source [file dirname [info script]]/setup.tcl

set stage $::env(PNR_CLASS_STAGE)
read_db $out_dir/$stage.odb
set ::clock_tree_built [expr {[lsearch -exact $stage_order $stage] > [lsearch -exact $stage_order place]}]
read_sdc $::env(PNR_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl
if {[info exists extra_layer_rc]} {
  foreach {layer resistance} $extra_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
  }
}
# Parasitics: the routed level's extraction where it has one, else estimates
set spef [file dirname [block_view $level lef]]/$level.spef
if {$stage eq "finish" && [file exists $spef]} {
  read_spef $spef
  set parasitics "extracted"
} elseif {$::clock_tree_built} {
  estimate_parasitics -global_routing
  set parasitics "estimated from global routes"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
# The port budgets count from the mean clock arrival, so read the constraints
# again on these wires, as the flow does after each extraction
if {$::clock_tree_built} {
  read_sdc $::env(PNR_SDC)
  set_propagated_clock [all_clocks]
}

# Registers and macros: the kit's SRAMs and register files, and at the top the partitions
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set storage [all_registers]
if {[llength $macros] > 0} {
  set storage [concat $storage [get_cells $macros]]
}

# Port groups of each level, by interface
set port_groups [dict get {
  lane {
    "in_data (equalizer samples)" {in in_data[*]}
    "control and tables from the top" {in {ctl_* tbl_*}}
    "a priori LLRs from the exchange" {in apr_data[*]}
    "extrinsic LLRs to the exchange" {out ext_data[*]}
    "scan in, func" {in scan_in[*]}
    "scan out, func" {out scan_out[*]}
  }
  exchange {
    "lane extrinsic LLRs" {in lane_ext_data[*]}
    "lane a priori LLRs" {out lane_apr_data[*]}
    "control from the top" {in {core_rst wr_* rd_* apr_drop[*]}}
    "status to the top" {out {half_ok[*] apr_full[*] apr_frame[*] apr_start[*] apr_stray}}
    "decoder inputs" {in {dec_ext_ready dec_apr_*}}
    "decoder outputs" {out {dec_ext_valid dec_ext_sof dec_ext_pass dec_ext_frame[*] dec_ext_data[*] dec_apr_ready}}
    "scan in, func" {in scan_in[*]}
    "scan out, func" {out scan_out[*]}
  }
  slice {
    "equalizer inputs" {in {eq_valid eq_sof eq_data[*]}}
    "equalizer ready" {out eq_ready}
    "decoder inputs" {in {dec_ext_ready dec_apr_valid dec_apr_sof dec_apr_frame[*] dec_apr_data[*]}}
    "decoder outputs" {out {dec_ext_valid dec_ext_sof dec_ext_pass dec_ext_frame[*] dec_ext_data[*] dec_apr_ready}}
    "feedthrough in" {in ft_in[*]}
    "feedthrough out" {out ft_out[*]}
    "APB inputs" {in {presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}}
    "APB outputs" {out {apb_prdata[*] apb_pready apb_pslverr}}
    "scan in, func" {in scan_in[*]}
    "scan out, func" {out scan_out[*]}
  }
} $level]

# Report one class: its worst setup path at SS, or that it has none
set table [open $out_dir/reports/path_classes_${stage}_$::env(CORE_PERIOD_PS).txt w]
puts $table "# level $level, stage $stage, core period $::env(CORE_PERIOD_PS) ps, setup at SS, parasitics $parasitics"
puts $table "# class | slack_ps | startpoint | endpoint"
proc report_class {label args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    set line "$label | none | | "
  } else {
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set line [format "%s | %.1f | %s | %s" $label $slack [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  puts $::table $line
  log_step "classes: $line"
}

report_class "register to register" -from $storage -to $storage
dict for {label group} $port_groups {
  lassign $group direction patterns
  set ports [get_ports $patterns]
  if {$direction eq "in"} {
    report_class $label -from $ports -to $storage
  } else {
    report_class $label -from $storage -to $ports
  }
}
# Port to port on the core clock, the APB ports left out at the top
set through_inputs [all_inputs -no_clocks]
set through_outputs [all_outputs]
if {$level eq "slice"} {
  set apb_ports [get_ports {presetn apb_* scan_in[24] scan_out[24]}]
  set through_inputs [delete_from_list $through_inputs $apb_ports]
  set through_outputs [delete_from_list $through_outputs $apb_ports]
}
report_class "port to port" -from $through_inputs -to $through_outputs
if {$level eq "slice"} {
  report_class "crossing pclk to clk" -from [get_clocks pclk] -to [get_clocks clk]
  report_class "crossing clk to pclk" -from [get_clocks clk] -to [get_clocks pclk]
  report_class "core reset bound" -from [get_ports rst_n]
}

# Share of SLVT cells among the LVT and SLVT ones, taps, fill and decap left out
set lvt 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  } elseif {[string match *_ASAP7_75t_L $master]} {
    incr lvt
  }
}
set share [format "%.1f" [expr {100.0 * $slvt / ($lvt + $slvt)}]]
puts $table "# SLVT share $share% ($slvt of [expr {$lvt + $slvt}] cells)"
close $table
log_step "classes: SLVT share $share% ($slvt of [expr {$lvt + $slvt}] cells)"
