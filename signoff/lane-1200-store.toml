# Demap lane partition, 1.2 GHz grade, power and IR with the 256x34 store macro's figure alone
# Run only with --only placement,power,ir,goals, beside the whole run of lane-1200

include = ["signoff/lane-1200-store.limits.toml", "signoff/lane.common.toml"]
name = "lane-1200-store"
design = "designs/lane-1200.json"

[[mode]]
name = "func"
sdc = ["constraints/lane.func.sdc"]
vars = { CORE_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/lane.shift.sdc"]
vars = { CORE_PERIOD_PS = "833" }
