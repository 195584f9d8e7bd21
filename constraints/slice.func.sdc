# Slice constraints, functional mode

set constraints [file dirname [info script]]

# Clocks, the core's of the grade
source $constraints/grade.sdc
set core_period $grade_period
set apb_period 10000
source $constraints/core_clock.sdc
source $constraints/apb_clock.sdc

# Scan enable and test mode stay low in mission mode, and the shift mode times the chains
set_case_analysis 0 [get_ports {scan_en scan_mode}]

source $constraints/environment.sdc

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Equalizer
set equalizer_in [get_ports {eq_valid eq_sof eq_data[*]}]
set_input_delay {*}$core -max [period_share 45.2 $core_period] $equalizer_in
set_input_delay {*}$core -min 0 $equalizer_in
set_output_delay {*}$core -max [period_share 45.2 $core_period] [get_ports eq_ready]
set_output_delay {*}$core -min 0 [get_ports eq_ready]

# Decoder
set decoder_in [get_ports {dec_ext_ready dec_apr_valid dec_apr_sof dec_apr_frame[*] dec_apr_data[*]}]
set decoder_out [get_ports {dec_ext_valid dec_ext_sof dec_ext_pass dec_ext_frame[*] dec_ext_data[*] dec_apr_ready}]
set_input_delay {*}$core -max [period_share 39.9 $core_period] $decoder_in
set_input_delay {*}$core -min 0 $decoder_in
set_output_delay {*}$core -max [period_share 39.9 $core_period] $decoder_out
set_output_delay {*}$core -min 0 $decoder_out

# Feedthrough
set_input_delay {*}$core -max [period_share 50.0 $core_period] [get_ports {ft_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {ft_in[*]}]
set_output_delay {*}$core -max [period_share 50.0 $core_period] [get_ports {ft_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {ft_out[*]}]

# APB, with presetn synchronous to pclk as APB defines it
set apb_in [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# Scan chains, idle in this mode, with half a period each way. Chain 24
# shifts on pclk.
set scan_in [delete_from_list [get_ports {scan_in[*]}] [get_ports {scan_in[24]}]]
set scan_out [delete_from_list [get_ports {scan_out[*]}] [get_ports {scan_out[24]}]]
set_input_delay {*}$core -max [period_share 50.0 $core_period] $scan_in
set_input_delay {*}$core -min 0 $scan_in
set_output_delay {*}$core -max [period_share 50.0 $core_period] $scan_out
set_output_delay {*}$core -min 0 $scan_out
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[24]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[24]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[24]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[24]}]

# One core period bounds the crossings and the core reset
set crossing_bound $core_period
set reset_bound $core_period
source $constraints/crossings.sdc
