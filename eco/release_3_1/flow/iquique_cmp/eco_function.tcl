# Functional ECO on the routed top

foreach name {ECO_ODB ECO_CONES ECO_OUT ECO_CHANGES ECO_NETS ECO_FROZEN ECO_START_CELLS ECO_PREFIX} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "eco_function: FAIL $name is not set"
    exit 1
  }
}

proc fail {text} {
  puts "eco_function: FAIL $text"
  exit 1
}

proc layout_pin {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { fail "no cell $inst_name in the layout" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { fail "no pin $pin on $inst_name" }
  return $iterm
}

proc is_sequential {inst} {
  return [regexp {^sg13g2_(s?df|dl|s?lgcp)} [[$inst getMaster] getName]]
}

# Loads of a net other than its driver and antenna diodes
proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    incr loads
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(ECO_PREFIX)
source $::env(ECO_CONES)

# Take the fill out, and record where every other start cell stands
remove_fillers
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [$inst getLocation]
}
set stream [open $::env(ECO_START_CELLS) w]
puts $stream [join [dict keys $start_places] "\n"]
close $stream
puts "eco_function: [dict size $start_places] start cells"

# Resolve the patch's nets: new ones for the cones and added registers, the
# layout's own where the cone meets registers, partitions and kept logic
set net_of [dict create]
set const_of [dict create]
set touched {}
foreach entry $eco_nets {
  lassign $entry key kind inst pin
  switch $kind {
    cone - added {
      set net [odb::dbNet_create $block "${prefix}n$key"]
      $net setSigType SIGNAL
      dict set net_of $key $net
    }
    state - layout - macro {
      set net [[layout_pin $inst $pin] getNet]
      if {$net eq "NULL"} { fail "$inst/$pin has no net" }
      dict set net_of $key $net
      lappend touched $net
    }
    port {
      set bterm [$block findBTerm [expr {$pin eq "" ? $inst : "$inst\[$pin\]"}]]
      if {$bterm eq "NULL"} { fail "no port $inst $pin" }
      dict set net_of $key [$bterm getNet]
      dict set const_of $key clock
    }
    const {
      dict set const_of $key $inst
    }
    default { fail "net $key of unknown kind $kind" }
  }
}

# Create the cone cells and the added registers
set added {}
set ties {}
foreach entry $eco_cells {
  lassign $entry name master pins
  set cell_name "${prefix}[string trim $name _]"
  set inst [odb::dbInst_create $block [$db findMaster $master] $cell_name]
  if {$inst eq "NULL"} { fail "could not create $cell_name ($master)" }
  lappend added $inst
  dict set cell_pins $inst $pins
}
set registers {}
foreach entry $eco_registers {
  lassign $entry name master clock pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} { fail "could not create register $name ($master)" }
  lappend added $inst
  lappend registers $inst
  dict set cell_pins $inst $pins
  dict set register_clock $inst $clock
}

# Put one gate in front of each end whose old cone is kept: the gate takes
# the end's present net and the new signal, and drives the end
set patch_count 0
foreach entry $eco_ends {
  lassign $entry name pin key is_added patch
  if {$patch ni {or and}} continue
  set end [layout_pin $name $pin]
  set old [$end getNet]
  if {$old eq "NULL"} { fail "$name/$pin has no net" }
  set gate [odb::dbInst_create $block [$db findMaster sg13g2_${patch}2_1] "${prefix}patch_$patch_count"]
  set net [odb::dbNet_create $block "${prefix}patch_${patch_count}_net"]
  $net setSigType SIGNAL
  $end disconnect
  [$gate findITerm A] connect $old
  [$gate findITerm B] connect [dict get $net_of $key]
  [$gate findITerm X] connect $net
  $end connect $net
  lappend added $gate
  incr patch_count
}
puts "eco_function: $patch_count ends take a gate in front of their kept cone"

# Connect their data pins, each constant to a tie cell of its own
foreach inst $added {
  if {![dict exists $cell_pins $inst]} continue
  foreach {pin key} [dict get $cell_pins $inst] {
    if {$pin in {CLK SCD SCE} && $inst in $registers} continue
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { fail "no pin $pin on [$inst getName]" }
    if {[dict exists $const_of $key]} {
      set value [dict get $const_of $key]
      if {$value eq "clock"} { fail "[$inst getName]/$pin is driven by a clock port" }
      set tie_master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set tie_pin [expr {$value ? "L_HI" : "L_LO"}]
      set tie [odb::dbInst_create $block [$db findMaster $tie_master] "[$inst getName]_tie_$pin"]
      set net [odb::dbNet_create $block "[$inst getName]_tie_${pin}_net"]
      $net setSigType SIGNAL
      [$tie findITerm $tie_pin] connect $net
      $iterm connect $net
      lappend ties $tie
      continue
    }
    $iterm connect [dict get $net_of $key]
  }
}
puts "eco_function: [llength $eco_cells] cone cells, [llength $registers] registers and [llength $ties] tie cells created"

# Place each new cell at the mean of the pins it connects to, new cells
# once they have a place, and repeat until the cone settles
proc pin_place {iterm} {
  set inst [$iterm getInst]
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} { return {} }
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} { lassign [$inst getLocation] x y }
  return [list $x $y]
}

foreach inst $added { dict set place $inst {} }
foreach inst $ties { dict set place $inst {} }
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst [concat $added $ties] {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        set other_inst [$other getInst]
        if {[dict exists $place $other_inst]} {
          set xy [dict get $place $other_inst]
        } else {
          set xy [pin_place $other]
        }
        if {[llength $xy]} {
          lappend xs [lindex $xy 0]
          lappend ys [lindex $xy 1]
        }
      }
    }
    if {[llength $xs]} {
      dict set place $inst [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    }
  }
}
foreach inst [concat $added $ties] {
  set xy [dict get $place $inst]
  if {![llength $xy]} { fail "[$inst getName] has no placed neighbour" }
  $inst setLocation {*}$xy
  $inst setPlacementStatus PLACED
}

# Take each signal from the layout where its buffer tree comes nearest.
# The layout repeats long signals through buffers, so a new pin tapped at
# the nearest buffer output adds a short branch, where a tap on the tree's
# root net would reroute the whole long net.
proc tree_nets {net} {
  set found [list $net]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [[lindex $found $index] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && [lsearch -exact $found $output] < 0} { lappend found $output }
    }
  }
  return $found
}

proc pin_distance {inst net} {
  lassign [$inst getLocation] x y
  set best ""
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst || [$other getPlacementStatus] in {NONE UNPLACED}} continue
    lassign [$iterm getAvgXY] ok px py
    if {!$ok} { lassign [$other getLocation] px py }
    set here [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $here < $best} { set best $here }
  }
  return $best
}

set retapped 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} continue
    if {[lsearch -exact $touched $net] < 0} continue
    set best $net
    set best_distance [pin_distance $inst $net]
    foreach candidate [lrange [tree_nets $net] 1 end] {
      set here [pin_distance $inst $candidate]
      if {$here ne "" && ($best_distance eq "" || $here < $best_distance)} {
        set best $candidate
        set best_distance $here
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      lappend touched $best
      incr retapped
    }
  }
}
puts "eco_function: $retapped new pins taken from a buffer nearer than their signal's root"

# From here on, list the kept nets that lose a pin. The route step reroutes
# every net of a new cell by itself.
set touched {}

# Move the changed registers' inputs onto the new cones
set dead {}
set rewired 0
foreach entry $eco_ends {
  lassign $entry name pin key is_added patch
  if {$is_added || $patch ne "cone"} continue
  set iterm [layout_pin $name $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $net_of $key]
  if {$old ne "NULL"} { lappend dead [$old getName] }
  incr rewired
}
puts "eco_function: $rewired register inputs moved to new cones"

# Sweep the cells that no longer drive anything, back through their inputs
set removed {}
set removed_diodes 0
while {[llength $dead]} {
  set net [$block findNet [lindex $dead 0]]
  set dead [lrange $dead 1 end]
  if {$net eq "NULL"} continue
  if {[net_loads $net] > 0} {
    lappend touched $net
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    lappend touched $net
    continue
  }
  set inst [$driver getInst]
  if {[is_sequential $inst] || [[$inst getMaster] isBlock]} {
    lappend touched $net
    continue
  }
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {[[$other getMaster] getName] eq "sg13g2_antennanp"} {
      incr removed_diodes
      odb::dbInst_destroy $other
    }
  }
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && ![$iterm isOutputSignal] && [$input getSigType] eq "SIGNAL"} { lappend dead [$input getName] }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "eco_function: [llength $removed] dead cells and $removed_diodes antenna diodes removed"

# Hang each added register on the nearest leaf of its clock's tree that has
# room under the fanout limit of 8, never on a trunk net, whose stages are
# balanced by hand. The scan-enable nets have almost none,
# so each group of up to 8 added registers gets a buffer of its own, fed
# from the nearest scan-enable net with room.
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc nearest_with_room {inst peers pin {pattern *}} {
  set best "NULL"
  set best_distance 0
  foreach peer $peers {
    set net [[$peer findITerm $pin] getNet]
    if {$net eq "NULL" || [net_loads $net] >= 8 || ![string match $pattern [$net getName]]} continue
    set here [distance $inst $peer]
    if {$best eq "NULL" || $here < $best_distance} {
      set best $net
      set best_distance $here
    }
  }
  if {$best eq "NULL"} { fail "no $pin net with room for [$inst getName]" }
  return [list $best $best_distance]
}

foreach {port names} $eco_clock_peers {
  set peer_insts {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { fail "clock peer $name is not in the layout" }
    lappend peer_insts $inst
  }
  dict set peers $port $peer_insts
}
foreach inst $registers {
  set port [dict get $register_clock $inst]
  if {$port eq "" || ![dict exists $peers $port]} { fail "[$inst getName] has no clock port" }
  lassign [nearest_with_room $inst [dict get $peers $port] CLK *_leaf_*] net far

  # Put the register among the leaf's sinks, so that the leaf stays short;
  # its data nets are new and get repaired with the rest
  set xs {}
  set ys {}
  foreach sink [$net getITerms] {
    if {[$sink isOutputSignal]} continue
    lassign [[$sink getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  [$inst findITerm CLK] connect $net
  $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  lappend touched $net
  puts "eco_function: [$inst getName] clock on [$net getName], [expr {$far / 1000.0}] um from its data, placed among its sinks"
}

set by_x [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $registers]
set group 0
for {set start 0} {$start < [llength $by_x]} {incr start 8} {
  set members [lrange $by_x $start [expr {$start + 7}]]
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] "${prefix}scan_enable_$group"]
  set net [odb::dbNet_create $block "${prefix}scan_enable_${group}_net"]
  $net setSigType SIGNAL
  [$buffer findITerm X] connect $net
  set xs {}
  set ys {}
  foreach inst $members {
    [$inst findITerm SCE] connect $net
    lappend xs [lindex [$inst getLocation] 0]
    lappend ys [lindex [$inst getLocation] 1]
  }
  $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $buffer setPlacementStatus PLACED
  lassign [nearest_with_room $buffer [dict get $peers [dict get $register_clock [lindex $members 0]]] SCE] source far
  [$buffer findITerm A] connect $source
  lappend touched $source
  lappend added $buffer
  puts "eco_function: scan enable of [llength $members] registers buffered from [$source getName], [expr {$far / 1000.0}] um away"
  incr group
}

# Stitch the added registers into their clock's chain between two chained
# registers of the same clock, X and Y, where Y's scan input is X's output.
# Take the pair nearest the added registers, counting both, so that the
# scan nets stay short and no net far from the ECO is rerouted.
proc distance_to {inst x y} {
  lassign [$inst getLocation] ix iy
  return [expr {abs($ix - $x) + abs($iy - $y)}]
}

foreach port [lsort -unique [dict values $register_clock]] {
  set chain_regs {}
  set xs {}
  set ys {}
  foreach inst $registers {
    if {[dict get $register_clock $inst] ne $port} continue
    lappend chain_regs $inst
    lappend xs [lindex [$inst getLocation] 0]
    lappend ys [lindex [$inst getLocation] 1]
  }
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set follower "NULL"
  set best_cost 0
  foreach peer [dict get $peers $port] {
    set net [[$peer findITerm SCD] getNet]
    if {$net eq "NULL"} continue
    set driver [net_driver $net]
    if {$driver eq "NULL" || [lsearch -exact [dict get $peers $port] [$driver getInst]] < 0} continue
    set cost [expr {[distance_to $peer $cx $cy] + [distance_to [$driver getInst] $cx $cy]}]
    if {$follower eq "NULL" || $cost < $best_cost} {
      set follower $peer
      set leader [$driver getInst]
      set best_cost $cost
    }
  }
  if {$follower eq "NULL"} { fail "no chained register of $port to stitch in front of" }

  # Order the added registers from the one nearest X, each to its nearest
  # neighbour
  set first [lindex $chain_regs 0]
  foreach inst $chain_regs {
    if {[distance $leader $inst] < [distance $leader $first]} { set first $inst }
  }
  set order [list $first]
  set left [lsearch -all -inline -not -exact $chain_regs $first]
  while {[llength $left]} {
    set last [lindex $order end]
    set best [lindex $left 0]
    foreach inst $left {
      if {[distance $last $inst] < [distance $last $best]} { set best $inst }
    }
    lappend order $best
    set left [lsearch -all -inline -not -exact $left $best]
  }
  set scan_in [[$follower findITerm SCD] getNet]
  lappend touched $scan_in
  foreach inst $order {
    [$inst findITerm SCD] connect $scan_in
    set scan_in [[$inst findITerm Q] getNet]
  }
  [$follower findITerm SCD] disconnect
  [$follower findITerm SCD] connect $scan_in
  puts "eco_function: [llength $order] registers stitched between [$leader getName] and [$follower getName]"
}

# Legalize the new cells with every start cell locked, and check that none
# of them moved
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0 && [lsearch -exact $ties $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {1500 300}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
    puts "eco_function: start cell $name moved"
    incr moved
  }
}
if {$moved} { fail "$moved start cells moved" }

# Write the new cells for routing, the kept nets that lost or gained a pin,
# and the removed cells
set stream [open $::env(ECO_CHANGES) a]
foreach inst [concat $added $ties] { puts $stream [$inst getName] }
close $stream
set stream [open $::env(ECO_NETS) w]
foreach net [lsort -unique $touched] {
  if {[$net getSigType] in {SIGNAL CLOCK}} { puts $stream [$net getName] }
}
close $stream
# Write the frozen check's exceptions: the removed cells and the added
# registers, which join the clock tree, with any patterns that later steps
# add (ECO_FROZEN_MORE)
set patterns [concat [lmap inst $registers {regsub {\\\[.*} [$inst getName] {*}}] $removed]
if {[info exists ::env(ECO_FROZEN_MORE)]} { lappend patterns {*}$::env(ECO_FROZEN_MORE) }
set quoted [lmap pattern [lsort -unique $patterns] {format {"%s"} [string map {\\ \\\\ \" \\\"} $pattern]}]
set stream [open $::env(ECO_FROZEN) w]
puts $stream "# Generated by flow/iquique_cmp/eco_function.tcl: the start cells that the ECO"
puts $stream "# removes and the cells that it hangs on the clock tree"
puts $stream "\[frozen\]"
puts $stream "except = \[[join $quoted {, }]\]"
close $stream
write_db $::env(ECO_OUT)
puts "eco_function: wrote $::env(ECO_OUT): [llength $added] cells and [llength $ties] ties added, [llength $removed] removed"
