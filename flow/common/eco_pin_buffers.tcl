# Pin buffer ECO on a routed database

foreach name {ECO_ODB ECO_SDC ECO_SPEF ECO_LIBS ECO_OUT ECO_SLEW_NS ECO_FASTROUTE FILL_CELLS PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "eco_pin_buffers: FAIL $name is not set"
    exit 1
  }
}
# Read one corner, or the slow and fast ones where hold is repaired too
set two_corners [expr {[info exists ::env(ECO_FAST_LIBS)] && $::env(ECO_FAST_LIBS) ne ""}]
if {$two_corners} {
  define_corners slow fast
  foreach lib $::env(ECO_LIBS) { read_liberty -corner slow $lib }
  foreach lib $::env(ECO_FAST_LIBS) { read_liberty -corner fast $lib }
} else {
  foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(ECO_SDC)
if {$two_corners} {
  read_spef -corner slow $::env(ECO_SPEF)
  read_spef -corner fast $::env(ECO_SPEF)
} else {
  read_spef $::env(ECO_SPEF)
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Note each cell's master, so that only new and resized cells move below
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Take the fill out, so that the new cells can be legalized, and start the
# incremental routing before any edit, so that it routes every new net
remove_fillers
source $::env(ECO_FASTROUTE)
global_route -start_incremental

# Run the level's own steps on the extracted layout first
if {[info exists ::env(ECO_FIRST_TCL)] && $::env(ECO_FIRST_TCL) ne ""} {
  source $::env(ECO_FIRST_TCL)
}

# Find macro input pins whose slew is over a bound under their limit. The
# extracted slew at sign-off's maximum RC ran 10% above the flow's on these
# pins (run part_05), so the bound keeps a fifth of the SRAMs' 0.595 ns.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
    set pin [sta::find_pin [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $::env(ECO_SLEW_NS)} {
      lappend pins [list $iterm $slew]
    }
  }
}
puts "eco_pin_buffers: [llength $pins] macro pins over $::env(ECO_SLEW_NS) ns"


# Put a buffer beside each pin, fed from the pin's old net. A second pass
# on the same database names its cells apart (ECO_PASS).
set pass ""
if {[info exists ::env(ECO_PASS)] && $::env(ECO_PASS) ne ""} {
  set pass "$::env(ECO_PASS)_"
}
set touched {}
set count 0
foreach entry $pins {
  lassign $entry iterm slew
  set old_net [$iterm getNet]
  set name "eco_pin_buffer_$pass$count"
  set inst [odb::dbInst_create $block $buffer_master $name]
  set new_net [odb::dbNet_create $block "${name}_out"]
  $iterm disconnect
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [[$pin getMTerm] getSigType] eq "SIGNAL"} { $pin connect $old_net }
    if {[$pin isOutputSignal]} { $pin connect $new_net }
  }
  $iterm connect $new_net
  set box [$iterm getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
  lappend touched $old_net $new_net
  puts [format "eco_pin_buffers: %s/%s slew %.3f ns, buffer %s on %s" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] $slew $name [$old_net getName]]
  incr count
}

# Find macro output pins whose load is over a bound under their limit, where
# asked. Sign-off's maximum RC read 11.5% more load on these nets than the
# flow's extraction (72.0 against 64.6 fF on the worst SRAM output, run
# sign_01), which the bound in fF must leave room for.
set outputs {}
if {[info exists ::env(ECO_OUT_CAP_FF)] && $::env(ECO_OUT_CAP_FF) ne ""} {
  set out_master [[ord::get_db] findMaster sg13g2_buf_4]
  set bound [expr {$::env(ECO_OUT_CAP_FF) * 1e-15}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
      set pin [sta::find_pin [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]]
      if {$pin eq "NULL" || $pin eq ""} {
        puts "eco_pin_buffers: FAIL no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
        exit 1
      }
      set cap [[$pin net] capacitance [sta::cmd_scene] max]
      if {$cap > $bound} {
        lappend outputs [list $iterm $cap]
      }
    }
  }
  puts "eco_pin_buffers: [llength $outputs] macro outputs over $::env(ECO_OUT_CAP_FF) fF"
}

# Put a buffer beside each such output: the macro drives the buffer alone,
# and the buffer drives the old net with all its loads
set out_count 0
foreach entry $outputs {
  lassign $entry iterm cap
  set old_net [$iterm getNet]
  set name "eco_out_buffer_$pass$out_count"
  set inst [odb::dbInst_create $block $out_master $name]
  set new_net [odb::dbNet_create $block "${name}_in"]
  $iterm disconnect
  $iterm connect $new_net
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [[$pin getMTerm] getSigType] eq "SIGNAL"} { $pin connect $new_net }
    if {[$pin isOutputSignal]} { $pin connect $old_net }
  }
  set box [$iterm getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
  lappend touched $old_net $new_net
  puts [format "eco_pin_buffers: %s/%s load %.2f fF, buffer %s on %s" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [expr {$cap * 1e15}] $name [$old_net getName]]
  incr out_count
}

# Add the level's antenna diodes at macro pins, where asked
if {[info exists ::env(ECO_DIODES_TCL)] && $::env(ECO_DIODES_TCL) ne ""} {
  source $::env(ECO_DIODES_TCL)
}
global_connect

# Repair the capacitance, fanout and slew that the routed layout left, where
# asked
if {[info exists ::env(ECO_REPAIR_DESIGN)] && $::env(ECO_REPAIR_DESIGN)} {
  estimate_parasitics -placement
  repair_design -max_wire_length 500 -slew_margin 20 -cap_margin 20
}
if {[info exists ::env(ECO_REPAIR_TIMING)] && $::env(ECO_REPAIR_TIMING)} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.15 -repair_tns 100
  repair_timing -hold -hold_margin 0.05
}

# Repair hold in a second mode too, read over the first, where asked. Hold
# buffers go on paths that only that mode times, such as the reset bypass
# and the scan paths of shift.
if {[info exists ::env(ECO_HOLD_SDC)] && $::env(ECO_HOLD_SDC) ne ""} {
  source $::env(ECO_HOLD_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  repair_timing -hold -hold_margin 0.05
}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]
      || [string match eco_pin_buffer_* $name] || [string match eco_out_buffer_* $name]} {
    lappend moved $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} { lappend touched [$iterm getNet] }
    }
  }
}
puts "eco_pin_buffers: [llength $moved] new or resized cells"

# Legalize only the new and resized cells, with every other cell held in
# place
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Reroute the touched nets and fill again
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -verbose 0

# Repair antennas on the rerouted nets, where asked, since long nets that
# the ECO rerouted broke the rule again in top_09 (36 nets)
if {[info exists ::env(ECO_ANTENNA)] && $::env(ECO_ANTENNA)} {
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    puts "eco_pin_buffers: antenna repair, round $round"
    repair_antennas -ratio_margin 30
    detailed_route -verbose 0
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Report the pins again with estimated parasitics on the new wires
estimate_parasitics -global_routing
foreach entry $pins {
  lassign $entry iterm
  set pin [sta::find_pin [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
  puts [format "eco_pin_buffers: %s now %.3f ns" [get_full_name $pin] \
    [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]]
}
foreach entry $outputs {
  lassign $entry iterm
  set pin [sta::find_pin [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
  puts [format "eco_pin_buffers: %s now %.2f fF" [get_full_name $pin] \
    [expr {[[$pin net] capacitance [sta::cmd_scene] max] * 1e15}]]
}
write_db $::env(ECO_OUT)
puts "eco_pin_buffers: wrote $::env(ECO_OUT)"
