# Clock latency by region

# Check the table settings before the long load
foreach name {REGIONS_TABLE REGIONS_CORNER REGIONS_RUN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}

# Load the flat design and list every sink, partition clock pin and first
# core_clk gate
source [file join [file dirname [info script]] flat_clocks.tcl]
if {$unannotated} {
  error "the parasitics leave $unannotated loaded drivers without a wire, so no latency can be measured"
}

# Read the sink list back. Its gate lines are not used, since they name
# the first gates from the port, local ones among them.
set sink_pattern {^sink (\S+) (top|u_partition\d) (flop|sram) ([01]) (-?[0-9.]+) (-?[0-9.]+) (\S+)$}
set entry_pattern {^entry (u_partition\d) (core_clk|adc_clk) (-?[0-9.]+) (-?[0-9.]+) (\d+)$}
set gate_pattern {^gate (column|u_partition\d) (-?[0-9.]+) (-?[0-9.]+) (\S+)$}
set sinks {}
set listing [open $::env(FLAT_SINKS)]
foreach line [split [read $listing] "\n"] {
  if {$line eq ""} continue
  if {[regexp $sink_pattern $line -> clock region kind behind late early name]} {
    lappend sinks [list $clock $region $kind $behind $late $name]
    set sink_clock($name) $clock
  } elseif {[regexp $entry_pattern $line -> partition clock late early loads]} {
    set entry($partition,$clock) $late
  } elseif {![regexp $gate_pattern $line]} {
    error "unread line in $::env(FLAT_SINKS): $line"
  }
}
close $listing
progress "[llength $sinks] sinks read back"

# Collect table rows, and echo each as it is measured
set rows {}
proc row {label value} {
  lappend ::rows [list $label $value]
  puts "$::tag: $label: $value"
}

# Give the late arrivals of the sinks that a filter selects
proc late_of {clock region {kind *} {gated *}} {
  set values {}
  foreach sink $::sinks {
    lassign $sink sink_clock sink_region sink_kind sink_gated late
    if {$sink_clock eq $clock && [string match $region $sink_region] && [string match $kind $sink_kind]
        && [string match $gated $sink_gated]} {
      lappend values $late
    }
  }
  return $values
}

# Format a range of arrivals less an offset
proc range_text {values {offset 0.0}} {
  set low [expr {[tcl::mathfunc::min {*}$values] - $offset}]
  set high [expr {[tcl::mathfunc::max {*}$values] - $offset}]
  format "%.3f to %.3f, spread %.3f, %d sinks" $low $high [expr {$high - $low}] [llength $values]
}

# Find the cell that a clock port drives, and its output
proc port_buffer {port} {
  set loads [get_pins -quiet -of_objects [get_nets -quiet $port] -filter "direction == input"]
  if {[llength $loads] != 1} {
    error "$port drives [llength $loads] pins, not one port buffer"
  }
  set cell [get_cells -of_objects [lindex $loads 0]]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $output] != 1} {
    error "the $port port buffer [get_full_name $cell] has [llength $output] outputs"
  }
  return $output
}

# Walk a clock net forward through buffers and gates to its sinks, and
# note for each sink whether a further clock gate lies on the way
proc sinks_below {output} {
  set found {}
  set queue [list [list $output 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item pin through_gate
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $load]
      if {[info exists ::sink_clock($name)]} {
        dict set found $name $through_gate
        continue
      }
      set cell [get_cells -of_objects $load]
      set reference [get_property $cell ref_name]
      if {$reference eq "cmp_partition"} continue
      set below [expr {$through_gate || [string match *lgcp* $reference]}]
      foreach next [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        lappend queue [list $next $below]
      }
    }
  }
  return $found
}

# Find the partitions that a clock net reaches through buffers
proc partitions_below {output} {
  set found {}
  set queue [list $output]
  while {[llength $queue]} {
    set queue [lassign $queue pin]
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[info exists ::sink_clock([get_full_name $load])]} continue
      set cell [get_cells -of_objects $load]
      if {[get_property $cell ref_name] eq "cmp_partition"} {
        lappend found [get_full_name $cell]
        continue
      }
      lappend queue {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
    }
  }
  lsort -unique $found
}

# Measure the core_clk trunk. The regional gates are the clock gates on the
# root net, and a gate belongs to the partition that its branch reaches.
set core_root [port_buffer core_clk]
set core_root_arrival [get_property $core_root arrival_max_rise]
row "core_clk port to root" [format "%.3f (%s)" $core_root_arrival [get_full_name $core_root]]
set column_gates {}
# A gate may sit behind the pad cells that balance its branch, so look
# through the pad cells on the root for the gates. The balancing pads with
# delay cells and with the two smallest buffers (a sg13g2_buf_1 stood in
# front of the framer's gate in sign_03); the trunk's own buffers are
# larger.
set root_loads {}
set queue [get_pins -of_objects [get_nets -of_objects $core_root] -filter "direction == input"]
while {[llength $queue]} {
  set load [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set cell [get_cells -of_objects $load]
  if {[regexp {^sg13g2_(dlygate.*|buf_1|buf_2)$} [get_property $cell ref_name]]} {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set queue [concat $queue [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
  } else {
    lappend root_loads $load
  }
}
foreach load $root_loads {
  set cell [get_cells -of_objects $load]
  if {![string match *lgcp* [get_property $cell ref_name]]} continue
  set name [get_full_name $cell]
  set gated_output [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
  set reached [partitions_below $gated_output]
  if {[llength $reached] > 1} {
    error "the regional gate $name reaches [join $reached {, }]"
  }
  set region [expr {[llength $reached] ? [lindex $reached 0] : "top"}]
  if {[info exists gate_of($region)] && $region ne "top"} {
    error "$region has two regional gates, $gate_of($region) and $name"
  }
  set gate_of($region) $name
  set gate_cell($name) $cell
  set gate_arrival($name) [get_property $gated_output arrival_max_rise]
  if {$region eq "top"} {
    lappend column_gates $name
  }
}
foreach region [concat $partitions top] {
  if {![info exists gate_of($region)]} {
    error "no regional core_clk gate on the root for $region"
  }
}
if {[llength $column_gates] != 1} {
  error "found [llength $column_gates] regional core_clk gates for the top's own logic, expected one"
}
foreach region [concat $partitions top] {
  set name $gate_of($region)
  row "core_clk root to regional gate output, $region" [format "%.3f (%s)" \
    [expr {$gate_arrival($name) - $core_root_arrival}] $name]
}
foreach partition $partitions {
  if {![info exists entry($partition,core_clk)]} {
    error "no core_clk arrival at $partition"
  }
  row "core_clk regional gate to partition pin, $partition" \
    [format "%.3f" [expr {$entry($partition,core_clk) - $gate_arrival($gate_of($partition))}]]
}
foreach partition $partitions {
  set late [late_of core_clk $partition]
  if {![llength $late]} {
    error "$partition has no core_clk sink"
  }
  row "core_clk partition pin to leaves, $partition" [range_text $late $entry($partition,core_clk)]
}

# Measure the top's own core_clk groups: the sinks behind the top's
# regional gate and those on the root's tap, each with and without a local
# gate on the way
set column_gate [lindex $column_gates 0]
set column_arrival $gate_arrival($column_gate)
set gated_output [get_pins -of_objects $gate_cell($column_gate) -filter "lib_pin_name == GCLK"]
set behind_column [sinks_below $gated_output]
if {![dict size $behind_column]} {
  error "the top's regional gate $column_gate reaches no sink"
}
foreach group {{column 0} {column 1} {tap 0} {tap 1}} {
  set group_late($group) {}
}
foreach sink $sinks {
  lassign $sink clock region kind behind late name
  if {$clock ne "core_clk" || $region ne "top"} continue
  if {[dict exists $behind_column $name]} {
    lappend group_late([list column [dict get $behind_column $name]]) $late
  } else {
    lappend group_late([list tap $behind]) $late
  }
}
foreach group {{column 0} {column 1} {tap 0} {tap 1}} label {
  "regional gate to leaves, top, no local gate" "regional gate to leaves, top, behind local gates"
  "root to leaves, top tap, ungated" "root to leaves, top tap, behind local gates"
} {
  if {![llength $group_late($group)]} {
    error "no top core_clk sink in the group $group"
  }
  set offset [expr {[lindex $group 0] eq "column" ? $column_arrival : $core_root_arrival}]
  set late $group_late($group)
  row "core_clk $label" [format "%s; from the port %.3f to %.3f" [range_text $late $offset] \
    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
}
progress "core_clk regions measured"

# Measure the adc_clk trunk along the south strip and the top's own sinks
set adc_root [port_buffer adc_clk]
set adc_root_arrival [get_property $adc_root arrival_max_rise]
row "adc_clk port to root" [format "%.3f (%s)" $adc_root_arrival [get_full_name $adc_root]]
foreach partition $partitions {
  if {![info exists entry($partition,adc_clk)]} {
    error "no adc_clk arrival at $partition"
  }
  row "adc_clk root to partition pin, $partition" [format "%.3f" [expr {$entry($partition,adc_clk) - $adc_root_arrival}]]
}
foreach partition $partitions {
  set late [late_of adc_clk $partition]
  if {![llength $late]} {
    error "$partition has no adc_clk sink"
  }
  row "adc_clk partition pin to leaves, $partition" [range_text $late $entry($partition,adc_clk)]
}
set late [late_of adc_clk top]
if {![llength $late]} {
  error "the top has no adc_clk sink"
}
row "adc_clk root to leaves, top" [range_text $late $adc_root_arrival]

# Measure link_clk and hclk from their ports, which drive their trees
foreach clock {link_clk hclk} {
  foreach behind {0 1} label {"ungated" "behind local gates"} {
    set late [late_of $clock top * $behind]
    if {![llength $late]} {
      error "no $clock sink $label"
    }
    row "$clock port to leaves, $label" [range_text $late]
  }
}
progress "adc_clk, link_clk and hclk regions measured"

# Insertion and skew of each domain over every flop and SRAM clock pin
foreach clock {core_clk adc_clk link_clk hclk} {
  set late [late_of $clock *]
  if {![llength $late]} {
    error "$clock has no sink"
  }
  set srams [llength [late_of $clock * sram]]
  row "$clock insertion" [format "%s, %d SRAM pins" [range_text $late] $srams]
}

# Trunk arrivals at the four partition pins of each clock
foreach clock {core_clk adc_clk} {
  set arrivals [lmap partition $partitions { set entry($partition,$clock) }]
  row "$clock trunk arrivals at the partition pins" [format "%s, spread %.3f" \
    [join [lmap value $arrivals {format %.3f $value}] " "] \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
}

# The partition's own budget in each placement, and how far the four differ
foreach clock {core_clk adc_clk} {
  set lows {}
  set highs {}
  set spreads {}
  foreach partition $partitions {
    set late [late_of $clock $partition]
    set low [expr {[tcl::mathfunc::min {*}$late] - $entry($partition,$clock)}]
    set high [expr {[tcl::mathfunc::max {*}$late] - $entry($partition,$clock)}]
    lappend lows $low
    lappend highs $high
    lappend spreads [expr {$high - $low}]
  }
  row "$clock partition insertion, lowest and highest of the four placements" [format "%.3f to %.3f, %.3f to %.3f" \
    [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$lows] [tcl::mathfunc::min {*}$highs] [tcl::mathfunc::max {*}$highs]]
  row "$clock partition skew, each placement" [join [lmap value $spreads {format %.3f $value}] " "]
}

# Setup and hold of each regional gate's enable against the gate's own
# clock, with the arrivals that make the window
foreach region [concat $partitions top] {
  set gate $gate_of($region)
  set cell $gate_cell($gate)
  set enable [get_pins -of_objects $cell -filter "lib_pin_name == GATE"]
  set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  foreach side {max min} check {setup hold} {
    set path [lindex [find_timing_paths -to $enable -path_delay $side -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} {
      error "no $check path to $gate/GATE"
    }
    set slack($check) [get_property $path slack]
    set start [get_property $path startpoint]
  }
  set register [get_cells -of_objects $start]
  set register_pin [lmap pin [get_pins -of_objects $register] {
    if {![info exists sink_clock([get_full_name $pin])]} continue
    set pin
  }]
  if {[llength $register_pin] != 1} {
    error "the enable of $gate starts at [get_full_name $start], which is no register of the sink list"
  }
  set register_clock [get_property [lindex $register_pin 0] arrival_max_rise]
  set data [expr {max([get_property $enable arrival_max_rise], [get_property $enable arrival_max_fall])}]
  row "enable of the regional gate, $region" [format \
    "register clock %.3f, enable %.3f, gate clock %.3f, setup slack %.3f, hold slack %.3f (%s)" \
    $register_clock $data [get_property $clock_pin arrival_min_rise] $slack(setup) $slack(hold) [get_full_name $register]]
}

# Share of core_clk flops behind a regional or local gate
set flops [late_of core_clk * flop]
set gated_flops [late_of core_clk * flop 1]
row "core_clk flops behind a gate" [format "%d of %d, %.1f%%" [llength $gated_flops] [llength $flops] \
  [expr {100.0 * [llength $gated_flops] / [llength $flops]}]]
foreach region [concat top $partitions] {
  row "core_clk flops behind a gate, $region" [format "%d of %d" [llength [late_of core_clk $region flop 1]] \
    [llength [late_of core_clk $region flop]]]
}

# Write the table
set table [open $::env(REGIONS_TABLE).part w]
puts $table "# Clock latency by region, $::env(REGIONS_CORNER), run $::env(REGIONS_RUN)"
puts $table "# written by flow/checks/clock_regions.tcl from $::env(FLAT_TOP_NETLIST), $::env(FLAT_TOP_SPEF),"
puts $table "# $::env(FLAT_PARTITION_NETLIST) and $::env(FLAT_PARTITION_SPEF); late arrivals in ns, derates 0.95 and 1.05"
foreach item $rows {
  puts $table [join $item "\t"]
}
close $table
file rename -force $::env(REGIONS_TABLE).part $::env(REGIONS_TABLE)
puts "$tag: [llength $rows] rows in $::env(REGIONS_TABLE)"
