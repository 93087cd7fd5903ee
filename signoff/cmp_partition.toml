include = "signoff/cmp_partition.limits.toml"
design = "designs/cmp_partition.json"

[files]
synth = "build/cmp_partition/results/ihp-sg13g2/cmp_partition/base/1_2_yosys.v"
odb = "build/cmp_partition/results/ihp-sg13g2/cmp_partition/base/6_final.odb"
gds = "build/cmp_partition/results/ihp-sg13g2/cmp_partition/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "Scan chains are stitched in the flow, which rewires the scan ports, and functional mode holds scan_en and test_mode at 0."

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "The partition's resets arrive synchronized from the top, whose reset synchronizers take the test-mode bypass, so the partition has no use of its own for test_mode; the port is kept so that the hardened block carries the chip's full test interface."

[[mode]]
name = "func"
sdc = ["constraints/cmp_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cmp_partition/shift.sdc"]

# Port budgets, derived in constraints/cmp_partition/func.sdc from the top's
# ADC budget and the north-strip register-to-register paths
[[timing.port]]
name = ["adc_bus*", "adc_rst_n", "scan_in[3]"]
modes = ["func"]
input_ns = [0.0, 11.0]

[[timing.port]]
name = ["scan_out[3]"]
modes = ["func"]
output_ns = [0.0, 11.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Directed runs of the top around the partition, which the partition's bench
# builds from the top's own RTL: lost count with the adc side in reset, idle
# status, short segments, burst-buffer fill and drain, counter halves
[[extra_bench]]
top = "iquique_cmp_extra_tb"
files = [
  "rtl/cmp_reset_sync.sv",
  "rtl/cmp_clock_gate.sv",
  "rtl/cmp_reset_control.sv",
  "rtl/cmp_clock_control.sv",
  "rtl/cmp_lane_input.sv",
  "rtl/cmp_framer.sv",
  "rtl/cmp_output_buffer.sv",
  "rtl/cmp_uplink.sv",
  "rtl/cmp_rate_monitor.sv",
  "rtl/cmp_rate_check.sv",
  "rtl/cmp_bridge.sv",
  "rtl/cmp_ahb_slave.sv",
  "rtl/iquique_cmp.sv",
  "tb/cmp_tb_pkg.sv",
  "tb/cmp_ahb_master.sv",
  "tb/cmp_adc_driver.sv",
  "tb/cmp_uplink_monitor.sv",
  "tb/iquique_cmp_extra_tb.sv",
]
plusargs = ["+test=idle_gates", "+test=segments", "+test=fill", "+test=halves"]
