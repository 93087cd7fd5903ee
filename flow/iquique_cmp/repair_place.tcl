# Long-wire repair after placement

# Buffer every signal wire over 500 um before the setup repair. The north
# strip carries nets of up to 5 mm, and repair by slew alone left them on
# single weak buffers (top_09: a buf_1 driving 227 fF at 1.17 ns of slew on
# the configuration return from u_partition3).
estimate_parasitics -placement
repair_design -max_wire_length 500 -slew_margin 20 -cap_margin 20
detailed_placement

source [file join [file dirname [info script]] .. common repair_setup.tcl]
