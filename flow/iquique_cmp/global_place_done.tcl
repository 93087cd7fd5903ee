# After global placement

# Move the port modules first, and the tie cells beside their loads, so that
# the chains and the scan enable tree are laid out on their final places. The spare cells come last, so that no
# spare flop joins a chain or the scan enable tree.
source [file join [file dirname [info script]] port_place.tcl]
source [file join [file dirname [info script]] .. common tie_place.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] scan_tree.tcl]
source [file join [file dirname [info script]] spares.tcl]
