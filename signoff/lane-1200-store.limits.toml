# Demap lane, 1.2 GHz grade: the locked limits of lane-1200 without the macro power
# of fakeram7_256x32. The power check refuses a macro power for a macro
# that the layout does not hold, and the lane of release 3.0 holds only
# fakeram7_256x34, so this copy stands in for lane-1200's power, ir and power
# goal items (signoff/pending). Every other line is the locked file's.

kind = "block"
kit = "asap7"
cells = 42000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Macro power of the specification at 1.0625 GHz, scaled by 941 / 833, and
# for the 34-bit store word of the parity derivative also by 34 / 32
[power]
macro_mw = { fakeram7_256x34 = 4.81 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Outline of the parity derivative, the same at both grades
[[goal]]
figure = "die_area_um2"
max = 4700

# Workload power of release 2.0 at 941 ps, held at 833 ps
[[goal]]
figure = "power_mw"
max = 20.4
