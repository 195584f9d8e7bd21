# ASAP7 kit files

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_names {fakeram7_256x34 fakeregfile_128x64}

# Liberty by corner, LVT and SLVT only
proc corner_libs {corner} {
  set files {}
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend files {*}[glob $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]
    }
  }
  return $files
}

set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set hold_buffer BUFx2_ASAP7_75t_L

# Clock gates that the RTL places in front of each macro clock pin
set macro_gate_pattern ICGx4DC_*

# Rounds of repair on extracted wires: a second one runs only where the
# first round's extraction still shows a miss
set eco_rounds 2
set scan_out_buffer BUFx2_ASAP7_75t_L

# Cells kept out of synthesis results and repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# Fillers for every gap left in the rows, two sites and one, in each flavour
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
