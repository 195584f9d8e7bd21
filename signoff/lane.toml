# Demap lane partition, 1.0625 GHz grade

include = ["signoff/lane.limits.toml", "signoff/lane.common.toml"]
design = "designs/lane.json"

[[mode]]
name = "func"
sdc = ["constraints/lane.func.sdc"]
vars = { CORE_PERIOD_PS = "941" }

[[mode]]
name = "shift"
sdc = ["constraints/lane.shift.sdc"]
vars = { CORE_PERIOD_PS = "941" }

# Without the -16 rule, a burst of a priori LLRs at -16 gives other extrinsic LLRs
[[fault]]
patch = "tests/cases/faults/apriori_minus16_taken_out.patch"
fails = "bench"
