# Spare cells and input port diodes on the routed top

proc fail {message} {
  puts "eco_spares: FAIL $message"
  exit 1
}

foreach name {ECO_ODB ECO_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set step add
if {[info exists ::env(ECO_SPARES_STEP)] && $::env(ECO_SPARES_STEP) ne ""} {
  set step $::env(ECO_SPARES_STEP)
}
if {$step ni {add protect}} { fail "ECO_SPARES_STEP is $step, not add or protect" }
if {$step eq "add"} {
  foreach name {ECO_CHANGES ECO_SPARES_TABLE ECO_SPARES_RUN} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  }
}
if {![file isfile $::env(ECO_ODB)]} { fail "missing $::env(ECO_ODB)" }
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Protect the spares once they are routed. The protect step runs after
# eco_route.tcl, because that script takes every unrouted net of a changed
# cell apart and builds it again, which ODB refuses on a dont_touch cell
# (ODB-0370) or net (ODB-0364).
if {$step eq "protect"} {
  set spares {}
  set nets {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    lappend spares $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[$net getWire] eq "NULL"} { fail "[$net getName] of [$inst getName] has no wire" }
      lappend nets $net
    }
  }
  if {![llength $spares]} { fail "no spare_* cells in $::env(ECO_ODB)" }
  set nets [lsort -unique $nets]
  foreach inst $spares { $inst setDoNotTouch 1 }
  foreach net $nets { $net setDoNotTouch 1 }
  write_db $::env(ECO_OUT)
  puts "eco_spares: dont_touch on [llength $spares] spare and tie cells and [llength $nets] tie nets, wrote $::env(ECO_OUT)"
  exit 0
}

# Refuse a database that already holds this step's cells
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [string match port_diode_* [$inst getName]]} {
    fail "[$inst getName] is already in $::env(ECO_ODB)"
  }
}

# Count the standard cells, leaving out fill and antenna diodes
set logic_count 0
set flop_use [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr logic_count
  if {[$master findMTerm SCD] ne "NULL"} { dict incr flop_use [$master getName] }
}
if {![dict size $flop_use]} { fail "no scan flop in the top" }
set flop [lindex [lsort -stride 2 -index 1 -integer -decreasing $flop_use] 0]
puts "eco_spares: $logic_count standard cells without fill and diodes, scan flops are $flop ([dict get $flop_use $flop])"

# Note where every start cell stands. Fill is taken out here and put back
# by the route that follows.
set start [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set start [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
remove_fillers
puts "eco_spares: [dict size $start] start cells noted, fill removed"

# Find the regions. The notch is the hard blockage in the die's north-east
# corner, the column lies west of it, and the north strip lies between the
# partitions and the notch.
set die [$block getDieArea]
set notch ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} { set notch $box }
}
if {$notch eq ""} { fail "no blockage in the north-east corner of the die" }
set partition_top ""
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq "cmp_partition"} {
    set top [[$inst getBBox] yMax]
    if {$partition_top eq "" || $top > $partition_top} { set partition_top $top }
  } else {
    lappend srams $inst
  }
}
if {$partition_top eq ""} { fail "no cmp_partition in the top" }
if {![llength $srams]} { fail "no SRAM in the column" }
set column [list [$die xMin] [$die yMin] [$notch xMin] [$die yMax]]
set strip [list [$notch xMin] $partition_top [$die xMax] [$notch yMin]]

# Split the column into the bands west and east of the output buffers
set sram_west [[[lindex $srams 0] getBBox] xMin]
set sram_east [[[lindex $srams 0] getBBox] xMax]
foreach inst $srams {
  set box [$inst getBBox]
  if {[$box xMax] > [$notch xMin]} { fail "[$inst getName] is not in the column" }
  set sram_west [expr {min($sram_west, [$box xMin])}]
  set sram_east [expr {max($sram_east, [$box xMax])}]
}
set west_band [expr {([lindex $column 0] + $sram_west) / 2}]
set east_band [expr {($sram_east + [lindex $column 2]) / 2}]

# Measure the row area of each region
proc row_area {region} {
  lassign $region x0 y0 x1 y1
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set width [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set height [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$width > 0 && $height > 0} { set area [expr {$area + double($width) * $height}] }
  }
  return $area
}
set column_area [row_area $column]
set strip_area [row_area $strip]
if {$column_area <= 0 || $strip_area <= 0} { fail "no rows in the column or the north strip" }
puts [format "eco_spares: column %s, north strip %s (dbu), row area %.0f and %.0f um2" $column $strip \
  [expr {$column_area / $dbu / $dbu}] [expr {$strip_area / $dbu / $dbu}]]

# Size the spare set at 1% of the cells, in clusters of one recipe
set recipe [list sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_2 \
  sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_buf_4 $flop]
foreach name [concat $recipe sg13g2_tiehi sg13g2_tielo sg13g2_antennanp] {
  if {[$db findMaster $name] eq "NULL"} { fail "no $name in the library" }
}
set cluster_count [expr {max(2, round(0.01 * $logic_count / [llength $recipe]))}]
set column_clusters [expr {max(1, min($cluster_count - 1,
  round($cluster_count * $column_area / ($column_area + $strip_area))))}]
set strip_clusters [expr {$cluster_count - $column_clusters}]
puts "eco_spares: $cluster_count clusters of [llength $recipe] spares, $column_clusters in the column, $strip_clusters in the north strip"

# Spread the cluster centres: evenly along the strip at its middle, and
# evenly up the column, alternating between its west and east bands
set centres {}
lassign $strip x0 y0 x1 y1
for {set i 0} {$i < $strip_clusters} {incr i} {
  lappend centres [list strip [expr {round($x0 + ($i + 0.5) * ($x1 - $x0) / $strip_clusters)}] [expr {($y0 + $y1) / 2}]]
}
lassign $column x0 y0 x1 y1
for {set i 0} {$i < $column_clusters} {incr i} {
  set x [expr {$i % 2 ? $east_band : $west_band}]
  lappend centres [list column $x [expr {round($y0 + ($i + 0.5) * ($y1 - $y0) / $column_clusters)}]]
}

# Tie NAND, inverter and buffer inputs and the flop's reset high and every
# other input low, so that each tie cell holds about half its cluster. The
# flop's clock is held low, so it never captures.
proc tie_level {master pin} {
  if {$pin eq "RESET_B" || [regexp {^sg13g2_(nand|inv|buf)} $master]} { return high }
  return low
}

# Make each cluster, its tie cells and spares packed in about three rows
# at its centre
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set added {}
set spares {}
set cluster_of [dict create]
set cluster 0
foreach centre $centres {
  lassign $centre region x y
  set cells {}
  set ties [dict create high {} low {}]
  set index 0
  foreach master_name $recipe {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master spare_${cluster}_$index]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
      set level [tie_level $master_name [$mterm getName]]

      # Start another tie cell once a tie net holds 8 inputs, the fanout limit
      lassign [dict get $ties $level] net count
      if {$net eq "" || $count == 8} {
        set number [llength [lsearch -all -glob [lmap cell $cells {$cell getName}] spare_tie_${level}_${cluster}_*]]
        set name spare_tie_${level}_${cluster}_$number
        set tie [odb::dbInst_create $block [$db findMaster [expr {$level eq "high" ? "sg13g2_tiehi" : "sg13g2_tielo"}]] $name]
        set net [odb::dbNet_create $block spare_${level}_${cluster}_$number]
        [$tie findITerm [expr {$level eq "high" ? "L_HI" : "L_LO"}]] connect $net
        set cells [linsert $cells 0 $tie]
        dict set cluster_of $name [list $cluster $region $x $y]
        set count 0
      }
      [$inst findITerm [$mterm getName]] connect $net
      dict set ties $level [list $net [incr count]]
    }
    lappend cells $inst
    lappend spares $inst
    dict set cluster_of [$inst getName] [list $cluster $region $x $y]
    incr index
  }
  set widths [lmap inst $cells {[$inst getMaster] getWidth}]
  set row_width [expr {[tcl::mathop::+ {*}$widths] / 3}]
  set left [expr {$x - $row_width / 2}]
  set across 0
  set row -1
  foreach inst $cells width $widths {
    if {$across == 0 || $across + $width > $row_width * 1.2} {
      incr row
      set across 0
    }
    $inst setLocation [expr {$left + $across}] [expr {$y + ($row - 1) * $row_height}]
    $inst setPlacementStatus PLACED
    incr across $width
  }
  lappend added {*}$cells
  incr cluster
}
puts "eco_spares: [llength $spares] spares and [expr {[llength $added] - [llength $spares]}] tie cells made"

# Put a diode beside the first cell on each input port's net, the input
# buffer or the first clock buffer. Ports that the logic never reads have no
# gate to protect and get none.
set diode_master [$db findMaster sg13g2_antennanp]
set diode_count 0
set unused {}
set gate_of [dict create]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} { fail "input port [$bterm getName] has no net" }
  if {![llength [$net getITerms]]} {
    lappend unused [$bterm getName]
    continue
  }
  set pin [$bterm getBBox]
  set first ""
  set nearest ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || [$master isBlock] || [$master getType] ne "CORE"} continue
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2)
      + abs(([$box yMin] + [$box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)}]
    if {$nearest eq "" || $distance < $nearest} {
      set first $inst
      set nearest $distance
    }
  }
  if {$first eq ""} { fail "input port [$bterm getName] reaches no standard cell input" }
  set diode [odb::dbInst_create $block $diode_master port_diode_$diode_count]
  [$diode findITerm A] connect $net
  set box [$first getBBox]
  $diode setLocation [$box xMax] [$box yMin]
  $diode setPlacementStatus PLACED
  dict set gate_of [$diode getName] [list $first [$bterm getName]]
  lappend added $diode
  incr diode_count
}
puts "eco_spares: $diode_count port diodes, [llength $unused] unused input ports without one: [join $unused { }]"

# Legalize the new cells with every start cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[catch {detailed_placement} message]} { fail "detailed placement: $message" }
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} { fail "check_placement: $message" }
global_connect

# Check that no start cell moved or went
set moved 0
foreach {name place} $start {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "eco_spares: $name is gone"
    incr moved
    continue
  }
  set now [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {$now ne $place} {
    puts "eco_spares: $name moved from $place to $now"
    incr moved
  }
}
if {$moved} { fail "$moved start cells moved or went" }
puts "eco_spares: [dict size $start] start cells in place"

# Check that every cluster stayed in its region and every diode beside its
# gate, and that every new cell has its supplies
set spread 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
  set box [$inst getBBox]
  if {[dict exists $cluster_of [$inst getName]]} {
    lassign [dict get $cluster_of [$inst getName]] cluster region x y
    lassign [set $region] x0 y0 x1 y1
    if {[$box xMin] < $x0 || [$box yMin] < $y0 || [$box xMax] > $x1 || [$box yMax] > $y1} {
      fail "[$inst getName] left the $region"
    }
    set spread [expr {max($spread, abs([$box xMin] - $x) + abs([$box yMin] - $y))}]
  }
}
set diode_gap 0
foreach {name entry} $gate_of {
  lassign $entry gate port
  set box [[$block findInst $name] getBBox]
  set gate [$gate getBBox]
  set gap [expr {max(0, [$gate xMin] - [$box xMax], [$box xMin] - [$gate xMax])
    + max(0, [$gate yMin] - [$box yMax], [$box yMin] - [$gate yMax])}]
  if {$gap > 20 * $dbu} { fail [format "%s of %s is %.2f um from %s" $name $port [expr {double($gap) / $dbu}] [$gate getName]] }
  set diode_gap [expr {max($diode_gap, $gap)}]
}
puts [format "eco_spares: clusters reach %.1f um from their centres, diodes stand at most %.2f um from their gates" \
  [expr {double($spread) / $dbu}] [expr {double($diode_gap) / $dbu}]]

# List the new cells for the route
set stream [open $::env(ECO_CHANGES) a]
foreach inst $added {
  puts $stream [$inst getName]
}
close $stream
puts "eco_spares: [llength $added] cells appended to $::env(ECO_CHANGES)"

# Write a table for the integration notes
proc um {value} {
  set text [format %.2f [expr {double($value) / $::dbu}]]
  while {[regsub {^(-?\d+)(\d{3})} $text {\1,\2} text]} {}
  return $text
}
source [file join [file dirname [info script]] .. common rst_table.tcl]
set mix [dict create]
set place_rows {}
foreach inst $added {
  if {![dict exists $cluster_of [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $spares $inst] >= 0} { dict incr mix $master }
  lassign [$inst getLocation] x y
  lappend place_rows [list [$inst getName] $master [lindex [dict get $cluster_of [$inst getName]] 1] [um $x] [um $y]]
}
set mix_rows [lmap master [lsort [dict keys $mix]] {list $master [dict get $mix $master]}]
set stream [open $::env(ECO_SPARES_TABLE).part w]
puts $stream ".. Generated by flow/iquique_cmp/eco_spares.tcl from the routed top of run $::env(ECO_SPARES_RUN)"
puts $stream "   ([file tail $::env(ECO_ODB)]), before the incremental route."
puts $stream ""
puts $stream "The top holds $cluster_count clusters of spare cells, [llength $spares] spares for $logic_count standard cells"
puts $stream "(fill and antenna diodes not counted). Each cluster has its own ``sg13g2_tiehi`` and ``sg13g2_tielo`` cells,"
puts $stream "each holding at most 8 inputs."
puts $stream "NAND, inverter and buffer inputs and the flop resets are tied high, every other input"
puts $stream "is tied low, and every output is open. The spares and their tie cells and nets are"
puts $stream "``dont_touch``."
puts $stream ""
rst_table $stream {master count} [concat $mix_rows [list [list total [llength $spares]]]]
puts $stream "Lower-left corners in um from the block's lower-left corner (run $::env(ECO_SPARES_RUN))."
puts $stream ""
rst_table $stream {instance master region x y} $place_rows
close $stream
file rename -force $::env(ECO_SPARES_TABLE).part $::env(ECO_SPARES_TABLE)
puts "eco_spares: [llength $place_rows] spare and tie cells in $::env(ECO_SPARES_TABLE)"

write_db $::env(ECO_OUT)
puts "eco_spares: wrote $::env(ECO_OUT)"
