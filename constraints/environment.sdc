# Port environment and on-chip variation

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derate cells and nets by 5% each way
set_timing_derate -early 0.95
set_timing_derate -late 1.05
