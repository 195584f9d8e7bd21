# Slice constraints, shift mode

set constraints [file dirname [info script]]

# Clocks
source $constraints/grade.sdc
set core_period 10000
set apb_period 10000
source $constraints/core_clock.sdc
source $constraints/apb_clock.sdc

# Scan enable and test mode are held high while the chains shift
set_case_analysis 1 [get_ports {scan_en scan_mode}]

source $constraints/environment.sdc

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Ports of the pclk domain
set apb_in [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[24]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[24]}]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# Ports of the clk domain
set core_in [delete_from_list [all_inputs -no_clocks] [get_ports {rst_n scan_en scan_mode}]]
set core_in [delete_from_list $core_in $apb_in]
set core_out [delete_from_list [all_outputs] $apb_out]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

# The crossings keep the grade's core period as their bound, and the core
# reset takes the shift budget
set crossing_bound $grade_period
set reset_bound 4000
source $constraints/crossings.sdc
