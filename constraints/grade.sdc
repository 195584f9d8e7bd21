# Core period of the grade

# One set of constraints serves both grades, 941 ps (1.0625 GHz) and 833 ps
# (1.2 GHz). The caller names the period in CORE_PERIOD_PS, and every budget
# at a boundary is a share of it.
if {![info exists ::env(CORE_PERIOD_PS)]} {
  error "CORE_PERIOD_PS is not set: give the grade's core period in ps"
}
set grade_period $::env(CORE_PERIOD_PS)

# Share of the core period in ps, rounded up to 0.1 ps
proc period_share {percent period} {
  return [expr {ceil($percent * $period / 10.0) / 10.0}]
}
