# Top sinks against the partitions

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Read the partition's mean register arrival behind its clock pins
set latency_file [file join $::env(PARTITION_DIR) cmp_partition_slow_latency.txt]
if {![file exists $latency_file]} {
  error "clock_balance: $latency_file is missing"
}
set stream [open $latency_file]
set partition_latency [dict create]
foreach line [split [read $stream] "\n"] {
  if {[llength $line] == 3} { dict set partition_latency [lindex $line 0] [lindex $line 1] }
}
close $stream

proc sta_pin {iterm} {
  sta::find_pin [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Give the mean late arrival at the top's own register clock pins of a clock
proc top_mean_arrival {clock_name} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    if {[string match u_partition* [get_full_name $pin]]} continue
    if {$clock_name ni [lmap other [get_property $pin clocks] {get_name $other}]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Give the mean arrival at the four partitions' pins of a clock
proc partition_pin_arrival {pin_name} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "cmp_partition"} continue
    lappend arrivals [get_property [sta_pin [$inst findITerm $pin_name]] arrival_max_rise]
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Delay each tap until the top's sinks arrive with the partitions' registers.
# The top's tree is shallower than the trunk and the partition's own tree
# together, so the cells go between the port buffer and the tap.
foreach {clock_name tap_name} $::trunk_taps {
  set tap_driver [[output_iterm_of_net [$block findNet $tap_name]] getInst]
  set tap_input [input_iterm $tap_driver]
  lassign [$tap_driver getLocation] x y
  set x [expr {$x / double([$block getDbUnitsPerMicron])}]
  set y [expr {$y / double([$block getDbUnitsPerMicron])}]
  set target [expr {[partition_pin_arrival $clock_name] + [dict get $partition_latency $clock_name]}]
  set probe [lindex [lmap iterm [[$block findNet $tap_name] getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0]
  for {set round 0} {$round < 100} {incr round} {
    estimate_parasitics -placement
    set mean [top_mean_arrival $clock_name]
    if {$mean >= $target - 0.05} break
    if {![pad_input $tap_input [expr {$target - $mean}] [expr {$x - 2.0}] $y $probe]} break
  }
  puts [format "clock_balance: %s top mean arrival %.3f ns, partition registers %.3f ns, %d delay cells" \
    $clock_name $mean $target $round]
}

# Repair timing with the SRAMs back on the tree
source [file join [file dirname [info script]] .. common cts_repair.tcl]
