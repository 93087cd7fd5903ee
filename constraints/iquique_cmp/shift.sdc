# Iquique-CMP top, scan shift mode

# Clocks, all four at the shift rate
foreach clock {core_clk adc_clk link_clk hclk} {
  create_clock -name $clock -period 40.0 [get_ports $clock]
}
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Shift: every scan flop takes its scan data input, and scan_en forces every
# clock gate open
set_case_analysis 1 [get_ports scan_en]
# Shift: the reset pins drive the flops straight, past their synchronizers
set_case_analysis 1 [get_ports test_mode]

# Drivers, loads and derates
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports uplink_*]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set adc_reference [at_mean_arrival adc_clk]
set link_reference [at_mean_arrival link_clk]
set hclk_reference [at_mean_arrival hclk]

# Give every port the tester's budget against the clock of the flops it
# meets: 10 ns of the 40 ns shift period
proc shift_port {reference ports} {
  set inputs [get_ports $ports -filter "direction == input"]
  set outputs [get_ports $ports -filter "direction == output"]
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max 10.0 $inputs
    set_input_delay {*}$reference -min 0.0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max 10.0 $outputs
    set_output_delay {*}$reference -min 0.0 $outputs
  }
}

# Scan chains: in each partition chains 0 to 2 are core_clk and 3 is adc_clk,
# then the top's own chains 16 to 19
for {set partition 0} {$partition < 4} {incr partition} {
  foreach chain {0 1 2} {
    set bit [expr {4 * $partition + $chain}]
    shift_port $core_reference [list "scan_in\[$bit\]" "scan_out\[$bit\]"]
  }
  set bit [expr {4 * $partition + 3}]
  shift_port $adc_reference [list "scan_in\[$bit\]" "scan_out\[$bit\]"]
}
shift_port $core_reference {scan_in[16] scan_out[16]}
shift_port $adc_reference {scan_in[17] scan_out[17]}
shift_port $link_reference {scan_in[18] scan_out[18]}
shift_port $hclk_reference {scan_in[19] scan_out[19]}

# Test controls and resets
shift_port $core_reference {scan_en test_mode core_rst_n}
shift_port $adc_reference {adc_rst_n}
shift_port $link_reference {link_rst_n}
shift_port $hclk_reference {hresetn}

# Functional interfaces
shift_port $adc_reference {adc_bus*}
shift_port $link_reference {uplink_*}
shift_port $hclk_reference {HSEL HADDR* HTRANS* HWRITE HSIZE* HBURST* HPROT* HMASTLOCK HWDATA* HREADY HREADYOUT HRESP HRDATA* irq}

# Crossings
# Functional data pins still have timing arcs in shift, though every scan
# flop takes its scan input. The crossings keep the functional mode's bound.
# Every crossing is bounded below one core_clk period, the fastest clock on
# either side, so that a Gray pointer moves by at most one bit per sample
# and held data settles before its synchronized request or acknowledge is
# seen. Hold is not checked across asynchronous clocks.
set crossing_bound 8.0

# Look up the pins at the end of a crossing, and stop when the patterns
# together match none, which would leave an exception without its -to. A
# register that synthesis may name after either of two nets is listed under
# both names, so each pattern alone may match nothing.
proc crossing_pins {patterns} {
  set pins [get_pins -quiet $patterns]
  if {![llength $pins]} {
    error "crossing_pins: no pin matches $patterns"
  }
  return $pins
}

# Output-buffer write pointer, core to link, Gray coded
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [crossing_pins {u_output_buffer.g_write_sync*.first_stage*/D}]
# Output-buffer write pointer: no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [crossing_pins {u_output_buffer.g_write_sync*.first_stage*/D}]

# Output-buffer read pointer, link to core, Gray coded. The rate monitor
# precomputes its compares for the second stage's present value and the
# next Gray code only, so two steps of the pointer, 12.5 ns apart, must
# never reach one core edge together. The bits' arrivals must differ by
# less than 12.5 - 8.51 = 3.99 ns. A 2.5 ns bound leaves 1.4 ns for the
# skew of the launch flops on link_clk and of the first stages on core_clk,
# 0.7 ns each at the specification's limit.
set read_pointer_bound 2.5
set_max_delay $read_pointer_bound -ignore_clock_latency -from [get_clocks link_clk] -to [crossing_pins {u_output_buffer.g_read_sync*.first_stage*/D}]
# Output-buffer read pointer: no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks link_clk] -to [crossing_pins {u_output_buffer.g_read_sync*.first_stage*/D}]

# Bridge request, hclk to core
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [crossing_pins {u_bridge.u_request_sync.first_stage*/D}]
# Bridge request: no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks hclk] -to [crossing_pins {u_bridge.u_request_sync.first_stage*/D}]

# Bridge request fields, held by hclk while the request is high. The write
# flag's register takes the name of the port it drives, cfg_write, and the
# write data's low 30 bits that of rate_wdata, the rate monitor's port.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [crossing_pins {u_bridge.access_*/D u_bridge.cfg_write*/D u_bridge.rate_wdata*/D}]
# Bridge request fields: no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks hclk] -to [crossing_pins {u_bridge.access_*/D u_bridge.cfg_write*/D u_bridge.rate_wdata*/D}]

# Bridge acknowledge and core-ready flag, core to hclk
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [crossing_pins {u_ahb_slave.u_acknowledge_sync.first_stage*/D u_ahb_slave.u_core_ready_sync.first_stage*/D}]
# Bridge acknowledge and core-ready flag: no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [crossing_pins {u_ahb_slave.u_acknowledge_sync.first_stage*/D u_ahb_slave.u_core_ready_sync.first_stage*/D}]

# Bridge response data, held by core_clk while the acknowledge is high
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [crossing_pins {u_ahb_slave.HRDATA*/D}]
# Bridge response data: no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [crossing_pins {u_ahb_slave.HRDATA*/D}]

# Burst-buffer pending flags, adc to core
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks adc_clk] -to [crossing_pins {u_clock_control.g_pending*.first_stage*/D}]
# Burst-buffer pending flags: no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks adc_clk] -to [crossing_pins {u_clock_control.g_pending*.first_stage*/D}]

# Lost-sample flags and the level 3 flag, core to hclk
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [crossing_pins {u_ahb_slave.g_lost_sync*.first_stage*/D u_ahb_slave.u_level_max_sync.first_stage*/D}]
# Lost-sample and level 3 flags: no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [crossing_pins {u_ahb_slave.g_lost_sync*.first_stage*/D u_ahb_slave.u_level_max_sync.first_stage*/D}]

# Reset pins into the first stage of each reset synchronizer: the pins are
# asynchronous to every clock, and a synchronizer's first stage is there to
# take them at any time, so no hold check. Setup keeps the shift budget.
set reset_ports [get_ports {core_rst_n adc_rst_n link_rst_n hresetn}]
set_false_path -hold -from $reset_ports -to [crossing_pins {u_reset_control.*.first_stage*/D}]
