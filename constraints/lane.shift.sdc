# Lane constraints, shift mode

set constraints [file dirname [info script]]

# Clock
set core_period 10000
source $constraints/core_clock.sdc

# Scan enable and test mode are held high while the chains shift
set_case_analysis 1 [get_ports {scan_en scan_mode}]

source $constraints/environment.sdc

# The sample store has a typical view only, so it takes a 10% derate each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x34]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x34]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Every port
set timed [all_inputs -no_clocks]
set timed [delete_from_list $timed [get_ports {scan_en scan_mode}]]
set_input_delay {*}$core -max 4000 $timed
set_input_delay {*}$core -min 0 $timed
set_output_delay {*}$core -max 4000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
