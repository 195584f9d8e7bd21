# Demap lane partition, 1.2 GHz grade, on the lane's own layout

include = ["signoff/lane-1200.limits.toml", "signoff/lane.common.toml"]
name = "lane-1200"
design = "designs/lane-1200.json"

[[mode]]
name = "func"
sdc = ["constraints/lane.func.sdc"]
vars = { CORE_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/lane.shift.sdc"]
vars = { CORE_PERIOD_PS = "833" }
