# Demapper slice, top level, 1.2 GHz grade, on the slice's own layouts, power and IR with the lanes' power from lane-1200-store
# Run only with --only placement,power,ir,goals, beside the whole run of slice-1200

include = ["signoff/slice-1200.limits.toml", "signoff/slice.common.toml", "signoff/slice-$revision.power.toml"]
name = "slice-1200-store-$revision"
design = "designs/slice-1200.json"

[vars]
revision = "base"

# Hardened partitions, with the physical flow's abstracts
[[macro]]
name = "dmp_lane"
report = "build/signoff/lane-1200-store/report.json"
lef = "build/lane/pnr/abstract/lane.lef"
gds = "build/lane/pnr/finish.gds"
lib = { slow = "build/lane/pnr/abstract/lane_ss.lib", typical = "build/lane/pnr/abstract/lane_tt.lib", fast = "build/lane/pnr/abstract/lane_ff.lib" }

[[macro]]
name = "dmp_exchange"
report = "build/signoff/exchange-1200/report.json"
lef = "build/exchange/pnr/abstract/exchange.lef"
gds = "build/exchange/pnr/finish.gds"
lib = { slow = "build/exchange/pnr/abstract/exchange_ss.lib", typical = "build/exchange/pnr/abstract/exchange_tt.lib", fast = "build/exchange/pnr/abstract/exchange_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/slice.func.sdc"]
vars = { CORE_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/slice.shift.sdc"]
vars = { CORE_PERIOD_PS = "833" }
