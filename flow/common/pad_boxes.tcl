# Die, macros and the ECO's clock pads (or the cells that IMAGE_PATTERN
# names) of a database, for a picture

foreach name {IMAGE_ODB IMAGE_BOXES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "pad_boxes: FAIL $name is not set"
    exit 1
  }
}
read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set pattern eco_clock_pad_*
if {[info exists ::env(IMAGE_PATTERN)] && $::env(IMAGE_PATTERN) ne ""} {
  set pattern $::env(IMAGE_PATTERN)
}
set stream [open $::env(IMAGE_BOXES) w]
set die [$block getDieArea]
puts $stream "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set pads 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    puts $stream "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  } elseif {[string match $pattern [$inst getName]]} {
    puts $stream "pad [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    incr pads
  }
}
close $stream
puts "pad_boxes: $pads cells named $pattern written to $::env(IMAGE_BOXES)"
