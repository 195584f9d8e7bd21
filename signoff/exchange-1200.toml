# LLR exchange partition, 1.2 GHz grade, on the exchange's own layout

include = ["signoff/exchange-1200.limits.toml", "signoff/exchange.common.toml"]
name = "exchange-1200"
design = "designs/exchange-1200.json"

[[mode]]
name = "func"
sdc = ["constraints/exchange.func.sdc"]
vars = { CORE_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/exchange.shift.sdc"]
vars = { CORE_PERIOD_PS = "833" }
