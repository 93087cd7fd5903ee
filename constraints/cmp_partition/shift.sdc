# cmp_partition, scan shift mode

# Clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name adc_clk -period 40.0 [get_ports adc_clk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Shift mode: every scan flop takes its scan data pin, and every clock gate
# is forced open
set_case_analysis 1 [get_ports scan_en]
# Shift mode: test controls on
set_case_analysis 1 [get_ports test_mode]

# Drivers, loads and derates
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port budgets
#
# The top gives its scan ports 10 ns of the 40 ns period. Between the top's
# pins and the partition's pins lie up to 4.5 mm of repeated wire and the
# other partitions' chain ends, 2.0 ns, so every port of the partition has
# 12.0 ns outside in this mode, against the clock of the logic behind it.
# That leaves at least 26.8 ns inside.
source /opt/signoff/sdc.tcl
set shift_budget 12.0

# Core ports
set core_reference [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst_n restart lane_ready* cfg_valid cfg_write cfg_addr* cfg_wdata* rate_level* scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core_reference -max $shift_budget $core_inputs
set_input_delay {*}$core_reference -min 0.0 $core_inputs
set core_outputs [get_ports {lane_data* lane_valid* cfg_rdata* cfg_rvalid status_busy status_lost scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core_reference -max $shift_budget $core_outputs
set_output_delay {*}$core_reference -min 0.0 $core_outputs

# ADC ports
set adc_reference [at_mean_arrival adc_clk]
set adc_inputs [get_ports {adc_rst_n adc_bus* scan_in[3]}]
set_input_delay {*}$adc_reference -max $shift_budget $adc_inputs
set_input_delay {*}$adc_reference -min 0.0 $adc_inputs
set_output_delay {*}$adc_reference -max $shift_budget [get_ports {scan_out[3]}]
set_output_delay {*}$adc_reference -min 0.0 [get_ports {scan_out[3]}]

# Crossings
#
# The scan chains hold flops of one clock each, so no shift path crosses.
# The functional crossings still have timing arcs through the flops' data
# pins, and keep the bounds of the functional mode. Hold is not checked
# across asynchronous clocks.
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

# Lost-count clear flag, core to adc, stable while the adc side reads it,
# since a core reset leaves it alone. It reaches adc_clk endpoints through
# clock gate enables too.
set lost_clear_flag [get_cells *u_lost.request_clear*]
set_max_delay $crossing_bound -ignore_clock_latency -from $lost_clear_flag -to [get_clocks adc_clk]
# Lost-count clear flag: no hold check across asynchronous clocks
set_false_path -hold -from $lost_clear_flag -to [get_clocks adc_clk]

# Lost-count acknowledge and lost flag, adc to core, into their synchronizers
set lost_answer_sync [get_pins -hierarchical {*u_lost.u_acknowledge_sync.first_stage*/D *u_lost.u_flag_sync.first_stage*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks adc_clk] -to $lost_answer_sync
# Lost-count acknowledge and flag: no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks adc_clk] -to $lost_answer_sync

# Lost-count held value, adc to core, stable while the core side loads it
set lost_held_count [get_cells *u_lost.held_count*]
set_max_delay $crossing_bound -ignore_clock_latency -from $lost_held_count -to [get_clocks core_clk]
# Lost-count held value: no hold check across asynchronous clocks
set_false_path -hold -from $lost_held_count -to [get_clocks core_clk]

# status_pending leaves on adc_clk for a core_clk synchronizer in the top.
# The output delay is zero, since the bound includes it, and only marks the
# port as clocked.
set_output_delay {*}$adc_reference 0.0 [get_ports status_pending]
# status_pending: bounded crossing to the top's synchronizer
set_max_delay [expr {$crossing_bound / 2}] -ignore_clock_latency -to [get_ports status_pending]
# status_pending: no hold check against the top's asynchronous synchronizer
set_false_path -hold -to [get_ports status_pending]
