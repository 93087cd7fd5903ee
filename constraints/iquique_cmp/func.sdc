# Iquique-CMP top, functional mode

# Clocks
create_clock -name core_clk -period 8.5106 [get_ports core_clk]
create_clock -name adc_clk -period 25.0 [get_ports adc_clk]
create_clock -name link_clk -period 12.5 [get_ports link_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.2553 [get_clocks core_clk]
set_clock_uncertainty -setup 0.75 [get_clocks adc_clk]
set_clock_uncertainty -setup 0.375 [get_clocks link_clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Hold scan_en and test_mode low, which selects functional data at every
# scan flop and lets the clock gates follow their enables. The flow sets
# FLOW_SCAN_FREE to leave them free, so that shift paths get hold repair.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  # Functional mode: no shift
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: resets come through their synchronizers
  set_case_analysis 0 [get_ports test_mode]
}

# Drivers, loads and derates
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports uplink_*]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# ADC buses
set adc_reference [at_mean_arrival adc_clk]
set_input_delay {*}$adc_reference -max 10.0 [get_ports adc_bus*]
set_input_delay {*}$adc_reference -min 0.0 [get_ports adc_bus*]

# Uplink
set link_reference [at_mean_arrival link_clk]
set_output_delay {*}$link_reference -max 6.0 [get_ports uplink_*]
set_output_delay {*}$link_reference -min 0.0 [get_ports uplink_*]

# AHB-Lite and interrupt
set ahb_inputs [get_ports {HSEL HADDR* HTRANS* HWRITE HSIZE* HBURST* HPROT* HMASTLOCK HWDATA* HREADY}]
set ahb_outputs [get_ports {HREADYOUT HRESP HRDATA* irq}]
set hclk_reference [at_mean_arrival hclk]
set_input_delay {*}$hclk_reference -max 9.0 $ahb_inputs
set_input_delay {*}$hclk_reference -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_reference -max 9.0 $ahb_outputs
set_output_delay {*}$hclk_reference -min 0.0 $ahb_outputs

# Scan ports
# Scan data moves only in shift mode, which has its own constraints. Here
# scan_out follows the last flop of its chain and is not sampled; it keeps
# the quarter of its clock's period that the tester gets in shift.
foreach {clock chains} {core_clk {0 1 2 4 5 6 8 9 10 12 13 14 16} adc_clk {3 7 11 15 17} link_clk {18} hclk {19}} {
  set reference [at_mean_arrival $clock]
  set budget [expr {0.25 * [get_property [get_clocks $clock] period]}]
  foreach chain $chains {
    set_output_delay {*}$reference -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$reference -min 0.0 [get_ports "scan_out\[$chain\]"]
  }
}
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  # Functional mode: the chip holds the scan inputs low, and scan_en = 0
  # deselects them at every scan flop anyway
  set_case_analysis 0 [get_ports scan_in*]
}

# Crossings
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


# Reset pins, asynchronous, into the first stage of each reset synchronizer
set reset_ports [get_ports {core_rst_n adc_rst_n link_rst_n hresetn}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports -to [crossing_pins {u_reset_control.*.first_stage*/D}]
# Reset pins: asynchronous, so no hold check
set_false_path -hold -from $reset_ports -to [crossing_pins {u_reset_control.*.first_stage*/D}]
