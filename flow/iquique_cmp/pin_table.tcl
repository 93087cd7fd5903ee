# Outline and pin tables of the routed top

foreach name {PINS_ODB PINS_OUT PINS_RUN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "pin_table: FAIL $name is not set"
    exit 1
  }
}
if {![file isfile $::env(PINS_ODB)]} {
  puts "pin_table: FAIL missing $::env(PINS_ODB)"
  exit 1
}
read_db $::env(PINS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Format a length in um, with thousands separated as in the documents
proc um {value {digits 2}} {
  set text [format %.*f $digits [expr {double($value) / $::dbu}]]
  while {[regsub {^(-?\d+)(\d{3})} $text {\1,\2} text]} {}
  return $text
}

source [file join [file dirname [info script]] .. common rst_table.tcl]

# Find the die and the notch, which is the hard placement blockage in the
# die's north-east corner
set die [$block getDieArea]
set notch ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch $box
  }
}
if {$notch eq ""} {
  puts "pin_table: FAIL no blockage in the north-east corner of the die"
  exit 1
}
set keepout_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] == [$notch xMin] && [$box yMin] == [$notch yMin] && [$box xMax] == [$notch xMax]
      && [$box yMax] == [$notch yMax]} {
    lappend keepout_layers [[$box getTechLayer] getName]
  }
}
if {![llength $keepout_layers]} {
  puts "pin_table: FAIL no routing obstruction over the notch"
  exit 1
}

# Outline of the L, counter-clockwise from the origin
set corners [list [list [$die xMin] [$die yMin]] [list [$die xMax] [$die yMin]] [list [$die xMax] [$notch yMin]] \
  [list [$notch xMin] [$notch yMin]] [list [$notch xMin] [$die yMax]] [list [$die xMin] [$die yMax]]]
set outline_rows [list \
  [list "bounding box" "[um [$die xMin]], [um [$die yMin]] to [um [$die xMax]], [um [$die yMax]]" \
    "[um [expr {[$die xMax] - [$die xMin]}]] x [um [expr {[$die yMax] - [$die yMin]}]]"] \
  [list "outline corners" [join [lmap corner $corners { format "(%s, %s)" [um [lindex $corner 0]] [um [lindex $corner 1]] }] " "] "six, an L"] \
  [list "notch" "[um [$notch xMin]], [um [$notch yMin]] to [um [$notch xMax]], [um [$notch yMax]]" \
    [format "%s x %s, %.1f%% of the box" [um [expr {[$notch xMax] - [$notch xMin]}]] [um [expr {[$notch yMax] - [$notch yMin]}]] \
      [expr {100.0 * ([$notch xMax] - [$notch xMin]) * ([$notch yMax] - [$notch yMin]) /
        (([$die xMax] - [$die xMin]) * ([$die yMax] - [$die yMin]))}]]] \
  [list "notch keep-out" "placement blockage, routing obstructions" [join $keepout_layers ", "]]]

# Place the partitions and SRAMs
set macro_rows {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [[$inst getMaster] getName]
  if {$master ne "cmp_partition" && ![string match RM_IHPSG13_* $master]} continue
  set box [$inst getBBox]
  lappend macro_rows [list [$inst getName] $master [$inst getOrient] "[um [$box xMin]], [um [$box yMin]]" \
    "[um [expr {[$box xMax] - [$box xMin]}] 3] x [um [expr {[$box yMax] - [$box yMin]}] 3]"]
}
if {[llength [lsearch -all -index 1 $macro_rows cmp_partition]] != 4} {
  puts "pin_table: FAIL found [llength [lsearch -all -index 1 $macro_rows cmp_partition]] partitions, expected 4"
  exit 1
}

# Sort every signal pin to its edge, with its centre
set edges {west {} south {} east {} north {}}
set supplies {}
foreach bterm [$block getBTerms] {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {![llength $boxes]} {
    puts "pin_table: FAIL [$bterm getName] has no pin shape"
    exit 1
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      dict lappend supplies "[$bterm getName] [[$box getTechLayer] getName]" $box
    }
    continue
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    set edge west
    set along $y
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set along $x
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set along $y
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set along $x
  } else {
    puts "pin_table: FAIL [$bterm getName] is on no edge of the die"
    exit 1
  }
  dict lappend edges $edge [list $along [$bterm getName] [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] $x $y]
}

# Split a bit name into its bus and index
proc bus_of {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    return [list $base $index]
  }
  return [list $name ""]
}

# Join neighbouring bits of one bus at one pitch into a row
proc pin_rows {pins axis} {
  set rows {}
  set run {}
  foreach pin [concat [lsort -real -index 0 $pins] [list {}]] {
    if {[llength $run]} {
      lassign [lindex $run end] last_along last_name last_direction last_layer
      lassign [bus_of $last_name] last_base last_index
      lassign [bus_of [lindex $pin 1]] base index
      set joins [expr {[llength $pin] && $base eq $last_base && $index ne "" && $last_index ne ""
        && abs($index - $last_index) == 1 && [lindex $pin 2] eq $last_direction && [lindex $pin 3] eq $last_layer}]
      if {$joins && [llength $run] > 1} {
        set pitch [expr {[lindex $run end 0] - [lindex $run end-1 0]}]
        set joins [expr {[lindex $pin 0] - $last_along == $pitch}]
      }
      if {!$joins} {
        lappend rows [run_row $run $axis]
        set run {}
      }
    }
    if {[llength $pin]} {
      lappend run $pin
    }
  }
  return $rows
}

# Describe a run of pins as one row, and give the ADC buses their channels
proc run_row {run axis} {
  lassign [lindex $run 0] first_along first_name direction layer
  lassign [lindex $run end] last_along last_name
  set name $first_name
  set place "$axis [um $first_along]"
  set pitch ""
  if {[llength $run] > 1} {
    lassign [bus_of $last_name] - last_index
    set name "$first_name to \[$last_index\]"
    set place "$axis [um $first_along] to [um $last_along]"
    set pitch [um [expr {abs([lindex $run 1 0] - $first_along)}]]
  }
  set use ""
  if {[regexp {^adc_bus(\d)} $first_name -> bus]} {
    set use "channels [expr {8 * $bus}] to [expr {8 * $bus + 7}]"
  }
  list $name $direction $layer $place $pitch $use
}

# Write the generated file
set stream [open $::env(PINS_OUT).part w]
puts $stream ".. Generated by flow/iquique_cmp/pin_table.tcl from the routed top of run $::env(PINS_RUN)"
puts $stream "   ([file tail $::env(PINS_ODB)]). Run make integration-pins to write it again."
puts $stream ""
puts $stream "Outline"
puts $stream "~~~~~~~"
puts $stream ""
puts $stream "Coordinates are in um from the block's lower-left corner (run $::env(PINS_RUN))."
puts $stream ""
rst_table $stream {item place size} $outline_rows
puts $stream "Hard macros"
puts $stream "~~~~~~~~~~~"
puts $stream ""
rst_table $stream {instance macro orientation "lower left (um)" "size (um)"} $macro_rows
set total 0
dict for {edge pins} $edges {
  if {![llength $pins]} continue
  set title "Pins on the $edge edge"
  puts $stream $title
  puts $stream [string repeat ~ [string length $title]]
  puts $stream ""
  set axis [expr {$edge in {west east} ? "y" : "x"}]
  set fixed [expr {$edge eq "west" ? "x = 0" : $edge eq "south" ? "y = 0" : $edge eq "east" ? "x = [um [$die xMax]]" : "y = [um [$die yMax]]"}]
  puts $stream "Centres of the pin shapes, $fixed, [expr {$axis eq {y} ? {north first} : {west first}}] (run $::env(PINS_RUN))."
  puts $stream ""
  set rows [pin_rows $pins $axis]
  if {$axis eq "y"} {
    set rows [lreverse $rows]
  }
  rst_table $stream {pins direction layer "place (um)" "pitch (um)" use} $rows
  incr total [llength $pins]
}
puts $stream "Supply strap ends"
puts $stream "~~~~~~~~~~~~~~~~~"
puts $stream ""
puts $stream "TopMetal2 strap ends on the die's edges, where the block takes its supply (run $::env(PINS_RUN))."
puts $stream ""
set supply_rows {}
foreach net {VDD VSS} {
  if {![dict exists $supplies "$net TopMetal2"]} {
    puts "pin_table: FAIL $net has no TopMetal2 pin"
    exit 1
  }
  foreach edge {west east} {
    set ys {}
    set widths {}
    foreach box [dict get $supplies "$net TopMetal2"] {
      if {($edge eq "west" && [$box xMin] == [$die xMin]) || ($edge eq "east" && [$box xMax] == [$die xMax])} {
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend widths [um [expr {[$box yMax] - [$box yMin]}]]
      }
    }
    set ys [lsort -integer -unique $ys]
    if {![llength $ys]} continue
    lappend supply_rows [list $net $edge [llength $ys] "y [um [lindex $ys 0]] to [um [lindex $ys end]]" \
      [join [lsort -unique $widths] ", "]]
  }
}
rst_table $stream {net edge "strap ends" "place (um)" "width (um)"} $supply_rows
close $stream
file rename -force $::env(PINS_OUT).part $::env(PINS_OUT)
puts "pin_table: $total signal pins, [llength $macro_rows] macros and [tcl::mathop::+ {*}[lmap row $supply_rows { lindex $row 2 }]] strap ends in $::env(PINS_OUT)"
