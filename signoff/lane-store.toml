# Demap lane partition, power and IR with the 256x34 store macro's figure alone
# Run only with --only placement,power,ir,goals, beside the whole run of lane

include = ["signoff/lane-store.limits.toml", "signoff/lane.common.toml"]
name = "lane-store"
design = "designs/lane.json"

[[mode]]
name = "func"
sdc = ["constraints/lane.func.sdc"]
vars = { CORE_PERIOD_PS = "941" }

[[mode]]
name = "shift"
sdc = ["constraints/lane.shift.sdc"]
vars = { CORE_PERIOD_PS = "941" }
