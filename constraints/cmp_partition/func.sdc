# cmp_partition, functional mode

# Clocks
create_clock -name core_clk -period 8.5106 [get_ports core_clk]
create_clock -name adc_clk -period 25.0 [get_ports adc_clk]
set_clock_uncertainty -setup 0.2553 [get_clocks core_clk]
set_clock_uncertainty -setup 0.75 [get_clocks adc_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Hold scan_en and test_mode low, which selects functional data at every
# scan flop and lets the clock gates follow their enables. The flow sets
# FLOW_SCAN_FREE to leave them free, so that shift paths get hold repair.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  # Functional mode: no shift, clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: test controls off
  set_case_analysis 0 [get_ports test_mode]
}

# Drivers, loads and derates
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port budgets
#
# Every core_clk port is one end of a register-to-register path to the
# top's port module above the partition. The budget counts from the mean
# clock arrival at the partition's registers and stands for the top's side,
# which the partition alone can't see (sums in ns):
#
#   inputs:  clock to output 0.45, enable mask 0.25, wire 1.80, derate
#            0.13, port register skew 0.35, trunk derate 0.27 = 3.25
#   outputs: wire 1.80, mask or read-data OR chain 0.45, setup 0.15,
#            derate 0.12, port register skew 0.35, trunk derate 0.27 = 3.14
#
# The trunk derate is 10% of the 2.66 ns that the core_clk trunk takes to
# the farthest partition pin. Flat, the trunk is derated late for one end of
# the path and early for the other, which the partition alone never sees.
# Both sums are rounded up to 3.3 ns, so the partition keeps 4.95 ns.
#
# adc_bus has 10 ns of the 25 ns period at the top's pins. The south strip
# adds the input buffer and up to 1.2 mm of repeated wire (1.0 ns), and the
# adc_clk trunk's derate adds 0.11 ns, so the partition sees 11.2 ns and
# keeps 13.05 ns for its capture path.
#
# The minimum delays are 0.0 ns, since a top register needs no more than its
# own hold time, except at adc_bus. The top's shortest ADC path is shorter
# than the adc_clk trunk's early derate, so the ADC inputs may change up to
# 0.1 ns before the mean clock arrival.
#
# The scan ports keep the budgets of their chain's clock, so that they need
# no exception here. In this mode they reach scan data pins only.
source /opt/signoff/sdc.tcl
set core_input_budget 3.3
set core_output_budget 3.3
set adc_budget 11.2
set adc_hold_budget -0.1

# Core inputs
set core_reference [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst_n restart lane_ready* cfg_valid cfg_write cfg_addr* cfg_wdata* rate_level* scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core_reference -max $core_input_budget $core_inputs
set_input_delay {*}$core_reference -min 0.0 $core_inputs

# Core outputs. restart and core_rst_n also reach lane_valid through the
# lanes' mask, so that path through the partition gets what the two budgets
# leave of the period, about 1.65 ns.
set core_outputs [get_ports {lane_data* lane_valid* cfg_rdata* cfg_rvalid status_busy status_lost scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core_reference -max $core_output_budget $core_outputs
set_output_delay {*}$core_reference -min 0.0 $core_outputs

# ADC inputs
set adc_reference [at_mean_arrival adc_clk]
set adc_inputs [get_ports {adc_rst_n adc_bus* scan_in[3]}]
set_input_delay {*}$adc_reference -max $adc_budget $adc_inputs
set_input_delay {*}$adc_reference -min 0.0 [get_ports {adc_rst_n scan_in[3]}]
set_input_delay {*}$adc_reference -min $adc_hold_budget [get_ports adc_bus*]

# ADC scan output
set_output_delay {*}$adc_reference -max $adc_budget [get_ports {scan_out[3]}]
set_output_delay {*}$adc_reference -min 0.0 [get_ports {scan_out[3]}]

# Crossings
#
# The two clocks are asynchronous. Each crossing ends on the first stage of
# a two-flop synchronizer, or on a register that is loaded only after a
# synchronized handshake. Every crossing is bounded below one core_clk
# period, the faster clock, so that a Gray pointer moves by at most one bit
# per sample and handshake data settles before its acknowledge is seen.
# Hold is not checked across asynchronous clocks.
set crossing_bound 8.0

# Burst-buffer write pointer, adc to core, Gray coded
set write_pointer_sync [get_pins -hierarchical *u_write_gray.first_stage*/D]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks adc_clk] -to $write_pointer_sync
# Burst-buffer write pointer: no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks adc_clk] -to $write_pointer_sync

# Burst-buffer read pointer, core to adc, Gray coded
set read_pointer_sync [get_pins -hierarchical *u_read_gray.first_stage*/D]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $read_pointer_sync
# Burst-buffer read pointer: no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to $read_pointer_sync

# adc reset into the core side of the burst buffer, from the reset
# register at the adc_rst_n port
set adc_reset_sync [get_pins -hierarchical *u_adc_reset_to_core.first_stage*/D]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks adc_clk] -to $adc_reset_sync
# adc reset into the core side: no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks adc_clk] -to $adc_reset_sync

# core reset into the adc side of the burst buffer, from the reset register
# at the core_rst_n port
set core_reset_sync [get_pins -hierarchical *u_core_reset_to_adc.first_stage*/D]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $core_reset_sync
# core reset into the adc side: no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to $core_reset_sync

# Lost-count request, core to adc, into its synchronizer
set lost_request_sync [get_pins -hierarchical *u_lost.u_request_sync.first_stage*/D]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $lost_request_sync
# Lost-count request: no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to $lost_request_sync

# Lost-count clear flag, core to adc. The adc side reads it only while the
# synchronized request is high, when it is stable, since it is loaded only
# with a new request and a core reset leaves it alone. It reaches the held count
# and the lost counter through their clock gates' enables, so the bound
# runs from the flag's register to every adc_clk endpoint.
set lost_clear_flag [get_cells *u_lost.request_clear*]
set_max_delay $crossing_bound -ignore_clock_latency -from $lost_clear_flag -to [get_clocks adc_clk]
# Lost-count clear flag: no hold check across asynchronous clocks
set_false_path -hold -from $lost_clear_flag -to [get_clocks adc_clk]

# Lost-count acknowledge and lost flag, adc to core, into their synchronizers
set lost_answer_sync [get_pins -hierarchical {*u_lost.u_acknowledge_sync.first_stage*/D *u_lost.u_flag_sync.first_stage*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks adc_clk] -to $lost_answer_sync
# Lost-count acknowledge and flag: no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks adc_clk] -to $lost_answer_sync

# Lost-count held value, adc to core. The core side loads it only once the
# synchronized acknowledge is high, when it is stable.
set lost_held_count [get_cells *u_lost.held_count*]
set_max_delay $crossing_bound -ignore_clock_latency -from $lost_held_count -to [get_clocks core_clk]
# Lost-count held value: no hold check across asynchronous clocks
set_false_path -hold -from $lost_held_count -to [get_clocks core_clk]

# status_pending leaves on adc_clk for a core_clk synchronizer in the top.
# The partition takes half of the bound, and the north strip the rest. The
# output delay is zero, since the bound includes it, and only marks the
# port as clocked.
set_output_delay {*}$adc_reference 0.0 [get_ports status_pending]
# status_pending: bounded crossing to the top's synchronizer
set_max_delay [expr {$crossing_bound / 2}] -ignore_clock_latency -to [get_ports status_pending]
# status_pending: no hold check against the top's asynchronous synchronizer
set_false_path -hold -to [get_ports status_pending]
