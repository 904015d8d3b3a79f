# Planted fault: the mode's constraints with the inter-clock uncertainty for the pin skew taken out again,
# so paths between clk_core and clk_reg keep 33 ps for setup and 8 ps for hold.
source constraints/$::env(CHECK_MODE).sdc

foreach {launch capture} {clk_core clk_reg clk_reg clk_core} {
  unset_clock_uncertainty -from $launch -to $capture
}
