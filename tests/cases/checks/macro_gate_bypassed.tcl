# Lane with one SRAM clock pin off its gate

source [file dirname [info script]]/../../../flow/common/setup.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/tree.tcl

read_db $out_dir/$::env(PNR_CHECK_STAGE).odb

# Hang the low SRAM's clock pin on a buffer of its own from the clock port,
# as a leaf copy of the register tree would
set block [ord::get_db_block]
set pin [[$block findInst u_store.u_sram_lo] findITerm clk]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clkbuf_macro_0]
set net [odb::dbNet_create $block clknet_macro_0]
[$buffer findITerm A] connect [[$block findBTerm clk] getNet]
[$buffer findITerm Y] connect $net
$pin disconnect
$pin connect $net
$buffer setLocation {*}[[$block findInst u_store.u_sram_lo] getLocation]
$buffer setPlacementStatus PLACED

check_macro_gates $level_macros $macro_clock_pins
