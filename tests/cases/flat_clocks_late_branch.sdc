# Clock check case: late link_clk and a slow partition branch

# This is the test input of make checks-clock-tree-bad and
# checks-partition-clocks-bad. It reads the top's functional constraints and
# moves two clocks past their limits.
source constraints/iquique_cmp/func.sdc

# Delay link_clk by 3 ns at its source, past its 3.0 ns insertion limit
set_clock_latency -source 3.0 [get_clocks link_clk]

# Slow the adc_clk root buffers of u_partition2 tenfold, which takes that
# placement past its 1.8 ns adc_clk budget and away from the other three
foreach load [get_pins -of_objects [get_nets u_partition2/adc_clk] -filter "direction == input"] {
  set_timing_derate -late 10.0 -cell_delay [get_cells -of_objects $load]
}
