# Lane constraints, functional mode

set constraints [file dirname [info script]]

# Clock of the grade
source $constraints/grade.sdc
set core_period $grade_period
source $constraints/core_clock.sdc

# Scan enable and test mode stay low in mission mode, and the shift mode times the chains
set_case_analysis 0 [get_ports {scan_en scan_mode}]

source $constraints/environment.sdc

# The sample store has a typical view only, so it takes a 10% derate each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x34]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x34]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Samples come straight from the slice's equalizer port, so they take its
# 45.2% share plus 8.0% for the port buffer and the wire to the east lane column
set_input_delay {*}$core -max [period_share 53.2 $core_period] [get_ports {in_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {in_data[*]}]

# Issue control and tables, from registers of the top. The register to
# register path across a partition edge leaves the partition 30.9% of the period.
set crossing_share 69.1
set control [get_ports {ctl_valid ctl_pass ctl_addr[*] ctl_set tbl_scale0[*] tbl_scale1[*] tbl_prior0[*] tbl_prior1[*] tbl_store0[*] tbl_store1[*]}]
set_input_delay {*}$core -max [period_share $crossing_share $core_period] $control
set_input_delay {*}$core -min 0 $control

# LLR buses, register to register with the exchange
set_input_delay {*}$core -max [period_share $crossing_share $core_period] [get_ports {apr_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {apr_data[*]}]
set_output_delay {*}$core -max [period_share $crossing_share $core_period] [get_ports {ext_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {ext_data[*]}]

# Parity errors, register to register with the top's counters
set_output_delay {*}$core -max [period_share $crossing_share $core_period] [get_ports {store_error[*]}]
set_output_delay {*}$core -min 0 [get_ports {store_error[*]}]

# Scan chains are idle in this mode and take the slice's half period plus 5.8% for the wire
set scan_share 55.8
set_input_delay {*}$core -max [period_share $scan_share $core_period] [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max [period_share $scan_share $core_period] [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
