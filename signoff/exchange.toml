# LLR exchange partition, 1.0625 GHz grade

include = ["signoff/exchange.limits.toml", "signoff/exchange.common.toml"]
design = "designs/exchange.json"

[[mode]]
name = "func"
sdc = ["constraints/exchange.func.sdc"]
vars = { CORE_PERIOD_PS = "941" }

[[mode]]
name = "shift"
sdc = ["constraints/exchange.shift.sdc"]
vars = { CORE_PERIOD_PS = "941" }
