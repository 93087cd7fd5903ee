# Flat timing case: tight hclk

# This is the test input of make checks-flat-timing-bad. It reads the top's
# functional constraints and raises the hclk setup uncertainty to 15 ns of
# the 20 ns period, which no AHB-Lite path meets, so the check must fail
# hclk setup at the slow corner.
source constraints/iquique_cmp/func.sdc
set_clock_uncertainty -setup 15.0 [get_clocks hclk]
