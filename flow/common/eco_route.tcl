# Legalize and route the cells that the repair steps changed

foreach name {ECO_ODB ECO_OUT ECO_CHANGES ECO_FASTROUTE FILL_CELLS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "eco_route: FAIL $name is not set"
    exit 1
  }
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# Read the changed cells
set stream [open $::env(ECO_CHANGES)]
set names [lsort -unique [split [string trim [read $stream]] "\n"]]
close $stream
set changed {}
foreach name $names {
  if {$name eq ""} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "eco_route: FAIL $name is listed as changed but is not in the database"
    exit 1
  }
  lappend changed $inst
}
puts "eco_route: [llength $changed] changed cells"

# Take the fill out and start the incremental routing before any move
remove_fillers
source $::env(ECO_FASTROUTE)
global_route -start_incremental

# Make each net of a changed cell that has no wire again, so that the
# router routes it. Nets made in the repair sessions have no wire, and the
# incremental router leaves them out even when their pins are moved or
# connected again (five nets of hold buffers in top_12's ECO, seven in
# top_13's); a net made after the incremental routing starts is routed.
set remade 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getBTerms]]} continue
    set name [$net getName]
    set type [$net getSigType]
    set pins [$net getITerms]
    foreach pin $pins { $pin disconnect }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    $net setSigType $type
    foreach pin $pins { $pin connect $net }
    incr remade
  }
}
puts "eco_route: $remade nets without a wire made again"

# Legalize only the changed cells, with every other cell held in place. A
# functional ECO's start cells (ECO_KEEP_SIZES lists them) stay in place
# even when the repair resized them.
set keep_places {}
if {[info exists ::env(ECO_KEEP_SIZES)] && $::env(ECO_KEEP_SIZES) ne ""} {
  set stream [open $::env(ECO_KEEP_SIZES)]
  foreach name [split [string trim [read $stream]] "\n"] { dict set keep_places $name 1 }
  close $stream
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[lsearch -exact $changed $inst] < 0 || [dict exists $keep_places [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Reroute every net of a changed cell
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { lappend touched $net }
  }
}
# Kept nets that lost or gained a pin outside the changed cells, where
# the step before lists them
if {[info exists ::env(ECO_NETS)] && $::env(ECO_NETS) ne ""} {
  set stream [open $::env(ECO_NETS)]
  foreach name [split [string trim [read $stream]] "\n"] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts "eco_route: FAIL $name is listed as touched but is not in the database"
      exit 1
    }
    lappend touched $net
  }
  close $stream
}
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# The incremental router routes only the nets that are made or connected in
# its own session, and a pin connected again does not count. Where earlier
# sessions connected new pins to routed nets (ECO_REMAKE = 1), make each
# such net again here, with its ports, type and rule, so that it gets guides
# that reach the new pins rather than its old ones.
if {[info exists ::env(ECO_REMAKE)] && $::env(ECO_REMAKE)} {
  set remade_touched {}
  foreach net $touched {
    set name [$net getName]
    set type [$net getSigType]
    set rule [$net getNonDefaultRule]
    set pins [$net getITerms]
    set ports [$net getBTerms]
    foreach pin $pins { $pin disconnect }
    foreach port $ports { $port disconnect }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    $net setSigType $type
    if {$rule ne "NULL"} { $net setNonDefaultRule $rule }
    foreach pin $pins { $pin connect $net }
    foreach port $ports { $port connect $net }
    lappend remade_touched $net
  }
  set touched $remade_touched
  puts "eco_route: [llength $touched] routed nets made again for the router"
}
puts "eco_route: rerouting [llength $touched] nets"
global_route -end_incremental
set started [clock seconds]
set markers [file rootname $::env(ECO_OUT)]_drc.rpt
detailed_route -verbose 0 -output_drc $markers
puts "eco_route: detailed route took [expr {[clock seconds] - $started}] s"

# Repair antennas that the rerouted nets broke
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  puts "eco_route: antenna repair, round $round"
  repair_antennas -ratio_margin 30
  set started [clock seconds]
  detailed_route -verbose 0 -output_drc $markers
  puts "eco_route: detailed route took [expr {[clock seconds] - $started}] s"
}

# Count the router's markers left by the last route
set count 0
if {[file exists $markers]} {
  set stream [open $markers]
  set count [regexp -all -line {^violation type} [read $stream]]
  close $stream
}
puts "eco_route: $count router markers left"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Stop on any signal or clock net that is still without a wire
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} {
  puts "eco_route: FAIL [llength $unrouted] nets without a wire: [lrange $unrouted 0 9]"
  exit 1
}
write_db $::env(ECO_OUT)
puts "eco_route: wrote $::env(ECO_OUT)"
