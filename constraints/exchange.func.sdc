# Exchange constraints, functional mode

set constraints [file dirname [info script]]

# Clock
set core_period 941
source $constraints/core_clock.sdc

# Scan enable and test mode stay low in mission mode, and the shift mode times the chains
set_case_analysis 0 [get_ports {scan_en scan_mode}]

source $constraints/environment.sdc

# The banks have a typical view only, so they take a 10% derate each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Lane buses, register to register, 650 ps as in the lane
set_input_delay {*}$core -max 650 [get_ports {lane_ext_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {lane_ext_data[*]}]
set_output_delay {*}$core -max 650 [get_ports {lane_apr_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {lane_apr_data[*]}]

# Sequencer control, reset and status, register to register with the top's
# logic right above the exchange. The short wire lets inputs arrive at 300 ps,
# which leaves core_rst most of the cycle to fan out.
set control [get_ports {core_rst wr_valid wr_half wr_beat[*] wr_frame[*] wr_pass rd_valid rd_half rd_beat[*] apr_drop[*]}]
set_input_delay {*}$core -max 300 $control
set_input_delay {*}$core -min 0 $control
set status [get_ports {half_ok[*] apr_full[*] apr_frame[*] apr_start[*] apr_stray}]
set_output_delay {*}$core -max 500 $status
set_output_delay {*}$core -min 0 $status

# Decoder ports go straight to the slice's east edge and take its 375 ps budget
# plus 50 ps for the port buffer and wire
set decoder_in [get_ports {dec_ext_ready dec_apr_valid dec_apr_sof dec_apr_frame[*] dec_apr_data[*]}]
set decoder_out [get_ports {dec_ext_valid dec_ext_sof dec_ext_pass dec_ext_frame[*] dec_ext_data[*] dec_apr_ready}]
set_input_delay {*}$core -max 425 $decoder_in
set_input_delay {*}$core -min 0 $decoder_in
set_output_delay {*}$core -max 425 $decoder_out
set_output_delay {*}$core -min 0 $decoder_out

# Scan chains are idle in this mode and take the slice's 470 ps plus 55 ps of wire
set_input_delay {*}$core -max 525 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 525 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
