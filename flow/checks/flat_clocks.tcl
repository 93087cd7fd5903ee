# Flat clock arrivals at every sink

source [file join [file dirname [info script]] flat_load.tcl]

# Check the sink list setting
if {![info exists ::env(FLAT_SINKS)] || $::env(FLAT_SINKS) eq ""} {
  error "FLAT_SINKS is not set"
}

# Tell whether a clock gate lies between a clock pin and its port. The walk
# goes back over wire edges to each driver and over cell arcs to its inputs,
# and remembers every pin it has judged.
array set gated {}
proc behind_gate {pin} {
  set name [get_full_name $pin]
  if {[info exists ::gated($name)]} {
    return $::gated($name)
  }
  set result 0
  if {![$pin is_top_level_port]} {
    set cell [get_cells -of_objects $pin]
    set is_gate [string match *lgcp* [get_property $cell ref_name]]
    set vertex [lindex [$pin vertices] end]
    set edges [$vertex in_edge_iterator]
    set sources {}
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in {wire combinational}} {
        lappend sources [$edge role] [$edge from_pin]
      }
    }
    $edges finish
    foreach {role source} $sources {
      if {$role eq "combinational" && $is_gate} {
        set result 1
      } elseif {[behind_gate $source]} {
        set result 1
      }
    }
  }
  set ::gated($name) $result
  return $result
}

# Name the region of a pin: a partition instance or the top
proc region_of {name} {
  foreach partition $::partitions {
    if {[string match $partition/* $name]} {
      return $partition
    }
  }
  return top
}

# Write every flop and SRAM clock pin with its clock and arrivals. Timing
# is brought up to date first, since OpenSTA crashes on an arrival that was
# never computed.
sta::worst_slack_cmd max
set sinks_file [open $::env(FLAT_SINKS).part w]
set count 0
set tied 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]

  # Spare flops have their clock pin on a tie cell and are no sinks
  if {![llength $clocks]} {
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] == 1 && [string match sg13g2_tie* [get_property [get_cells -of_objects $drivers] ref_name]]} {
      incr tied
      continue
    }
  }
  if {[llength $clocks] != 1} {
    error "$name has [llength $clocks] clocks, the report needs exactly one"
  }
  set cell [get_cells -of_objects $pin]
  set kind [expr {[get_property [get_lib_cells -of_objects $cell] is_memory] ? "sram" : "flop"}]
  puts $sinks_file [format "sink %s %s %s %d %.4f %.4f %s" [get_name [lindex $clocks 0]] [region_of $name] $kind \
    [behind_gate $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] $name]
  incr count
}
progress "$count sinks written, $tied flops with a tied clock pin left out"

# Measure each partition clock pin at the loads of its net inside
foreach partition $partitions {
  foreach clock {core_clk adc_clk} {
    set loads [get_pins -quiet -of_objects [get_nets -quiet $partition/$clock] -filter "direction == input"]
    if {![llength $loads]} {
      error "no load on the $clock net inside $partition"
    }
    set latest [tcl::mathfunc::max {*}[lmap load $loads {get_property $load arrival_max_rise}]]
    set earliest [tcl::mathfunc::min {*}[lmap load $loads {get_property $load arrival_min_rise}]]
    puts $sinks_file [format "entry %s %s %.4f %.4f %d" $partition $clock $latest $earliest [llength $loads]]
  }
}

# Measure the regional gates, the first core_clk gates from the port, and
# the region each feeds
foreach cell [get_cells *] {
  if {![string match *lgcp* [get_property $cell ref_name]]} continue
  set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  set gated_pin [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
  if {"core_clk" ni [lmap clock [get_property $clock_pin clocks] {get_name $clock}]} continue
  if {[behind_gate $clock_pin]} continue
  set region column
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $gated_pin] -filter "direction == input"] {
    set load_region [region_of [get_full_name $load]]
    if {$load_region ne "top"} {
      set region $load_region
    }
  }
  puts $sinks_file [format "gate %s %.4f %.4f %s" $region [get_property $clock_pin arrival_max_rise] \
    [get_property $gated_pin arrival_max_rise] [get_full_name $cell]]
}
close $sinks_file
file rename -force $::env(FLAT_SINKS).part $::env(FLAT_SINKS)
puts "$tag: sinks $count in $::env(FLAT_SINKS)"
puts "$tag: end"
