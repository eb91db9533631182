# Speed grades: the one place that sets the core_clk period
#
# Every functional constraint file sources this file. SSA_GRADE names the
# grade, in MHz: the sign-off configurations of a grade set it as a mode
# variable, and the flow passes it in the environment. Without it the
# 1,200 MHz grade is timed.
#
# core_period  core_clk period, ps. The 1,200 MHz grade's is a quarter of
#              the lane clocks' 3,333 ps, so that the timer finds a common
#              period for the paths between them. The 1,300 MHz grade's
#              769.2 ps has none within a few cycles, and every path between
#              core_clk and another clock has a bound of its own below.
# core_bound   one core cycle in whole ps, the bound of each crossing and
#              asynchronous input that must land within one core cycle
# core_common_period
#              1 where the timer finds a common period of core_clk and the
#              lane clocks (3,333 ps) within a few cycles
# core_budget  the part of a core cycle outside a partition's core port:
#              48% of the period (400 ps at 1,200 MHz), so that the lane
#              agent and the lane each keep about half a cycle at the
#              partition's south pins

set ssa_core_periods {1200 833.25 1300 769.2}
if {[info exists ::SSA_GRADE] && $::SSA_GRADE ne ""} {
  set ssa_grade $::SSA_GRADE
} elseif {[info exists ::env(SSA_GRADE)] && $::env(SSA_GRADE) ne ""} {
  set ssa_grade $::env(SSA_GRADE)
} else {
  set ssa_grade 1200
}
if {![dict exists $ssa_core_periods $ssa_grade]} {
  error "ssa_grade.tcl: no speed grade $ssa_grade MHz; the grades are [dict keys $ssa_core_periods]"
}
set core_period [dict get $ssa_core_periods $ssa_grade]
set core_bound [expr {int($core_period)}]
set core_common_period [expr {abs(3333.0 / $core_period - round(3333.0 / $core_period)) < 1e-6}]
set core_budget [expr {round(0.48 * $core_period)}]
