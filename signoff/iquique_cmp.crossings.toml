# Clock-domain crossings of the top. Those inside the partitions are judged
# by the partition's own run.
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request", "u_bridge.acknowledge", "u_output_buffer.read_gray", "u_output_buffer.write_gray", "u_clear_window.lost_reported*", "u_partition*.status_pending", "u_rate_monitor.level_max", "u_reset_control.partition_core_reset_n[0]"]
reason = "Output-buffer pointers cross in Gray code, every bit from a Gray register; the bridge's request and acknowledge are levels of a four-phase handshake; the lost flags after the clear window, the pending levels, the level maximum and the core-ready level are read only after two flops in the other domain."
