include = "signoff/cmp_partition.limits.toml"
design = "designs/cmp_partition.json"

[files]
synth = "build/cmp_partition/results/ihp-sg13g2/cmp_partition/base/1_2_yosys.v"
odb = "build/cmp_partition/results/ihp-sg13g2/cmp_partition/eco/6_final.odb"
gds = "build/cmp_partition/results/ihp-sg13g2/cmp_partition/eco/6_final.gds"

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

[[allow]]
what = "unread_input"
names = ["cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]"]
reason = "The configuration bus carries 16-bit write data to every partition, and no partition register is wider than 10 bits, so synthesis keeps no use of the upper six bits."

# Clock-domain crossings between adc_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_buffer.read_gray", "u_buffer.write_gray", "u_buffer.write_pointer[9]", "u_buffer.read_pointer[9]", "u_capture.lost_flag", "u_lost.acknowledge", "u_lost.request"]
reason = "Burst-buffer pointers cross in Gray code, one two-flop synchronizer a bit (the top bit of each Gray pointer equals the binary pointer's top bit, and synthesis may keep one register for both, as it does for the write pointer and, since the netlist of 5ed6d2d, the read pointer); the lost flag is a level; the lost-count handshake's request and acknowledge are levels of a four-phase handshake."

[[crossing]]
scheme = "reset"
from = ["adc_reset_n", "core_reset_n"]
reason = "Each side's reset reaches the other side only through a two-flop reset synchronizer in the burst buffer."

[[crossing]]
scheme = "qualified"
from = ["u_lost.held_count", "u_lost.request_clear"]
reason = "The adc side holds the lost count stable while the handshake's acknowledge is high, and the core side captures it only on the synchronized acknowledge; the clear request is loaded only with a new request and kept through a core reset, and the adc side reads it only on the synchronized request."

[[mode]]
name = "func"
sdc = ["constraints/cmp_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cmp_partition/shift.sdc"]

# Port budgets, derived in constraints/cmp_partition/func.sdc from the top's
# ADC budget and the north-strip register-to-register paths
[[timing.port]]
name = ["adc_bus*"]
modes = ["func"]
input_ns = [-0.1, 11.2]

[[timing.port]]
name = ["adc_rst_n", "scan_in[3]"]
modes = ["func"]
input_ns = [0.0, 11.2]

[[timing.port]]
name = ["scan_out[3]"]
modes = ["func"]
output_ns = [0.0, 11.2]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0
