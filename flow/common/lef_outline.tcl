# Rectilinear outline in an abstract LEF

foreach name {OUTLINE_ODB OUTLINE_LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "lef_outline: FAIL $name is not set"
    exit 1
  }
}
read_db $::env(OUTLINE_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1

# Find the notch: the one hard placement blockage that takes a corner of the
# die and is obstructed on every routing layer
set notches {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  set corner [expr {([$box xMin] == $die_x0 || [$box xMax] == $die_x1) && ([$box yMin] == $die_y0 || [$box yMax] == $die_y1)}]
  if {$corner} {
    lappend notches [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $notches] != 1} {
  puts "lef_outline: FAIL [llength $notches] hard placement blockages at a corner of the die, expected one notch"
  exit 1
}
lassign [lindex $notches 0] notch_x0 notch_y0 notch_x1 notch_y1
set layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq [lindex $notches 0]} {
    lappend layers [[$box getTechLayer] getName]
  }
}
set routing [lmap layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  $layer getName
}]
set missing [lmap layer $routing { if {$layer in $layers} continue; set layer }]
if {[llength $missing]} {
  puts "lef_outline: FAIL the notch is not obstructed on [join $missing {, }]"
  exit 1
}
puts [format "lef_outline: notch %.2f %.2f %.2f %.2f um" {*}[lmap value [lindex $notches 0] {expr {$value / double($units)}}]]

# Split the die less the notch into rectangles: the band beside the notch
# and the band that runs the die's full width
if {$notch_y0 == $die_y0} {
  set outline [list [list $die_x0 $notch_y1 $die_x1 $die_y1]]
  set band [list $die_y0 $notch_y1]
} else {
  set outline [list [list $die_x0 $die_y0 $die_x1 $notch_y0]]
  set band [list $notch_y0 $die_y1]
}
if {$notch_x0 == $die_x0} {
  lappend outline [list $notch_x1 {*}[lindex $band 0] $die_x1 [lindex $band 1]]
} else {
  lappend outline [list $die_x0 [lindex $band 0] $notch_x0 [lindex $band 1]]
}
set outline [lmap rect $outline {lmap value $rect {expr {$value / double($units)}}}]

# Read the LEF and its one macro obstruction
set stream [open $::env(OUTLINE_LEF)]
set lines [split [read $stream] "\n"]
close $stream
set start [lsearch -regexp $lines {^\s*OBS\s*$}]
if {$start < 0 || [llength [lsearch -all -regexp $lines {^\s*OBS\s*$}]] != 1} {
  puts "lef_outline: FAIL $::env(OUTLINE_LEF) has no single OBS section"
  exit 1
}
set end [expr {$start + [lsearch -regexp [lrange $lines $start end] {^\s*END\s*$}]}]
set die_um [lmap value [list $die_x0 $die_y0 $die_x1 $die_y1] {expr {$value / double($units)}}]
set obstructed {}
foreach line [lrange $lines [expr {$start + 1}] [expr {$end - 1}]] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    lappend obstructed $layer
  } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    dict set bloat $layer [list [expr {[lindex $die_um 0] - $x0}] [expr {[lindex $die_um 1] - $y0}] \
      [expr {$x1 - [lindex $die_um 2]}] [expr {$y1 - [lindex $die_um 3]}]]
  } else {
    puts "lef_outline: FAIL cannot read '[string trim $line]' in the OBS section"
    exit 1
  }
}
if {![llength $obstructed]} {
  puts "lef_outline: FAIL the OBS section names no layer"
  exit 1
}

# Obstruct the outline on each layer, with the abstract's own bloat where an
# edge is the die's, and give the outline on the overlap layer
set text [list "  OBS"]
foreach layer $obstructed {
  lassign [dict get $bloat $layer] left bottom right top
  lappend text "    LAYER $layer ;"
  foreach rect $outline {
    lassign $rect x0 y0 x1 y1
    if {$x0 == [lindex $die_um 0]} { set x0 [expr {$x0 - $left}] }
    if {$y0 == [lindex $die_um 1]} { set y0 [expr {$y0 - $bottom}] }
    if {$x1 == [lindex $die_um 2]} { set x1 [expr {$x1 + $right}] }
    if {$y1 == [lindex $die_um 3]} { set y1 [expr {$y1 + $top}] }
    lappend text [format "     RECT  %.3f %.3f %.3f %.3f ;" $x0 $y0 $x1 $y1]
  }
}
lappend text "    LAYER OVERLAP ;"
foreach rect $outline {
  lappend text [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$rect]
}
lappend text "  END"
set lines [concat [lrange $lines 0 [expr {$start - 1}]] $text [lrange $lines [expr {$end + 1}] end]]
set stream [open $::env(OUTLINE_LEF).part w]
puts -nonewline $stream [join $lines "\n"]
close $stream
file rename -force $::env(OUTLINE_LEF).part $::env(OUTLINE_LEF)
puts "lef_outline: wrote [llength $outline] outline rectangles on [llength $obstructed] layers and OVERLAP"
