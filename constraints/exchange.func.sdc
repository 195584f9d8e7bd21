# Exchange constraints, functional mode

set constraints [file dirname [info script]]

# Clock of the grade
source $constraints/grade.sdc
set core_period $grade_period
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

# Lane buses, register to register, with the lane's share
set crossing_share 69.1
set_input_delay {*}$core -max [period_share $crossing_share $core_period] [get_ports {lane_ext_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {lane_ext_data[*]}]
set_output_delay {*}$core -max [period_share $crossing_share $core_period] [get_ports {lane_apr_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {lane_apr_data[*]}]

# Core reset, from the top's reset register beside the exchange, whose clock
# to output and short wire take under a third of the cycle
set_input_delay {*}$core -max [period_share 31.9 $core_period] [get_ports core_rst]
set_input_delay {*}$core -min 0 [get_ports core_rst]

# Sequencer control and status. The sequencer is fenced between the west lane
# rows, 122 to 242 um of wire from these pins across the east lane column, and
# the status signals then meet the sequencer's pick logic. The slice's flow
# holds the top to the same shares.
set control [get_ports {wr_valid wr_half wr_beat[*] wr_frame[*] wr_pass rd_valid rd_half rd_beat[*] apr_drop[*]}]
set_input_delay {*}$core -max [period_share 50.0 $core_period] $control
set_input_delay {*}$core -min 0 $control
set decision [get_ports {half_ok[*] apr_full[*]}]
set_output_delay {*}$core -max [period_share 60.0 $core_period] $decision
set_output_delay {*}$core -min 0 $decision
set frame_status [get_ports {apr_frame[*] apr_start[*] apr_stray}]
set_output_delay {*}$core -max [period_share 70.0 $core_period] $frame_status
set_output_delay {*}$core -min 0 $frame_status

# Decoder ports go straight to the slice's east edge and take its 39.9% share
# plus 5.3% for the port buffer and wire
set decoder_share 45.2
set decoder_in [get_ports {dec_ext_ready dec_apr_valid dec_apr_sof dec_apr_frame[*] dec_apr_data[*]}]
set decoder_out [get_ports {dec_ext_valid dec_ext_sof dec_ext_pass dec_ext_frame[*] dec_ext_data[*] dec_apr_ready}]
set_input_delay {*}$core -max [period_share $decoder_share $core_period] $decoder_in
set_input_delay {*}$core -min 0 $decoder_in
set_output_delay {*}$core -max [period_share $decoder_share $core_period] $decoder_out
set_output_delay {*}$core -min 0 $decoder_out

# Scan chains are idle in this mode and take the slice's half period plus 5.8% for the wire
set scan_share 55.8
set_input_delay {*}$core -max [period_share $scan_share $core_period] [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max [period_share $scan_share $core_period] [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
