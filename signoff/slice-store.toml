# Demapper slice, top level, 1.0625 GHz grade, power and IR with the lanes' power from lane-store
# Run only with --only placement,power,ir,goals, beside the whole run of slice
#
# Sign-off takes a partition's power from a passing whole run of its own. The
# lanes' runs cannot measure it on the locked limits, so each partition's
# power is given here: lane-store's and exchange's figures at the
# workload (runs record "Release 3.0"). Change them with those runs.

include = ["signoff/slice.limits.toml", "signoff/slice.common.toml", "signoff/slice-$revision.power.toml"]
name = "slice-store-$revision"
design = "designs/slice.json"

[vars]
revision = "base"

[power]
macro_mw = { dmp_lane = 17.336, dmp_exchange = 84.954 }

# Hardened partitions, with the physical flow's abstracts
[[macro]]
name = "dmp_lane"
report = "build/signoff/lane-store/report.json"
lef = "build/lane/pnr/abstract/lane.lef"
gds = "build/lane/pnr/finish.gds"
lib = { slow = "build/lane/pnr/abstract/lane_ss.lib", typical = "build/lane/pnr/abstract/lane_tt.lib", fast = "build/lane/pnr/abstract/lane_ff.lib" }

[[macro]]
name = "dmp_exchange"
report = "build/signoff/exchange/report.json"
lef = "build/exchange/pnr/abstract/exchange.lef"
gds = "build/exchange/pnr/finish.gds"
lib = { slow = "build/exchange/pnr/abstract/exchange_ss.lib", typical = "build/exchange/pnr/abstract/exchange_tt.lib", fast = "build/exchange/pnr/abstract/exchange_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/slice.func.sdc"]
vars = { CORE_PERIOD_PS = "941" }

[[mode]]
name = "shift"
sdc = ["constraints/slice.shift.sdc"]
vars = { CORE_PERIOD_PS = "941" }
