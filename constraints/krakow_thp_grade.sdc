# SPEED GRADE
# core_clk's period in ps, from the environment variable CORE_CLK_PERIOD that the build and the sign-off
# configuration of each grade set: 889 for the 1.125 GHz grade (level krakow_thp), 714 for the 1.4 GHz grade
# (level krakow_thp_1g4). A missing or unknown value stops the read, so that no grade is timed at another's clock.
if {![info exists ::env(CORE_CLK_PERIOD)]} {
  error "CORE_CLK_PERIOD is not set: 889 for the 1.125 GHz grade, 714 for the 1.4 GHz grade"
}
set core_clk_period $::env(CORE_CLK_PERIOD)
if {$core_clk_period ni {889 714}} {
  error "CORE_CLK_PERIOD is $core_clk_period ps: the grades run core_clk at 889 or 714 ps"
}
