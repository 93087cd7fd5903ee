# Repair one corner and mode on extracted parasitics

foreach name {ECO_ODB ECO_OUT ECO_LIBS ECO_SDC ECO_SPEF ECO_STEP ECO_MARGIN ECO_CHANGES ECO_FASTROUTE ECO_SETRC ECO_TAG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "eco_repair: FAIL $name is not set"
    exit 1
  }
}
set step $::env(ECO_STEP)
set tag $::env(ECO_TAG)
if {$step ni {setup hold report}} {
  puts "eco_repair: FAIL unknown step $step"
  exit 1
}

# Load one corner, as sign-off does, so that the port budgets' reference
# pins and the derates are that corner's alone. The parasitics come before
# the SDC, whose port budgets take their reference pins from the clock
# arrivals that the parasitics give.
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Give new wires the platform's layer values
source $::env(ECO_SETRC)

# Give the worst slack and the count of failing endpoints of one side
proc summary {side} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set failing [llength [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0.0]]
  list $worst $failing
}
set side [expr {$step eq "hold" ? "min" : "max"}]
if {$step eq "report"} {
  foreach side {max min} {
    lassign [summary $side] worst failing
    puts [format "eco_repair: %s %s worst %.3f ns, %d failing endpoints" $tag $side $worst $failing]
  }
  # Slew and load at this corner's RC, which the setup step's repair_design
  # mends. An SRAM output read 71.8 fF against its 64 fF at sign-off while
  # the rounds saw only timing (signing run of 5ed6d2d).
  # The fanout count crashes OpenSTA here (CheckFanouts, signal 11).
  puts [format "eco_repair: %s electrical %d slew, %d capacitance" $tag \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  exit 0
}
lassign [summary $side] worst failing
puts [format "eco_repair: %s before %s worst %.3f ns, %d failing endpoints" $tag $side $worst $failing]

# Note each cell's master and connections, so that the routing step finds
# what changed, pin swaps included
proc signature {inst} {
  set text [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend text [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $text
}
set signatures [dict create]
foreach inst [$block getInsts] {
  dict set signatures [$inst getName] [signature $inst]
}

# The resizer keeps the extracted parasitics of every net it leaves alone.
# The global router must be running for its callbacks, but no estimate may
# replace the extraction, since the estimate read the 5 mm configuration
# return 0.21 ns faster than sign-off (run top_11).
source $::env(ECO_FASTROUTE)
global_route -start_incremental

# Setup: size cells only, so that every net keeps its extracted wire, after
# repairing slew, capacitance and fanout. Hold: delay cells at the loads,
# whose new short nets are read without wire.
# Give each weak driver of a long wire on a path under the margin a strong
# buffer beside it, which then drives the wire as routed. Sizing cannot
# mend such a stage when the cell has no stronger size: a sg13g2_nand4_1
# drove 91 fF at 1.63 ns of slew on the top's partition-enable paths and
# left them at -0.107 ns after three rounds (signing run of 7847e81).
proc buffer_weak_drivers {margin slew_bound} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
      set pin [sta::find_pin [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]]
      if {$pin eq "NULL" || $pin eq ""} continue
      set slack [get_property $pin slack_max]
      if {$slack eq "INF" || $slack >= $margin} continue
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew <= $slew_bound} continue
      set old_net [$iterm getNet]
      set index 0
      while {[$block findInst "eco_drive_buffer_$index"] ne "NULL"} { incr index }
      set name "eco_drive_buffer_$index"
      set buffer [odb::dbInst_create $block $master $name]
      set new_net [odb::dbNet_create $block "${name}_in"]
      $iterm disconnect
      $iterm connect $new_net
      foreach buffer_pin [$buffer getITerms] {
        if {[$buffer_pin isInputSignal] && [[$buffer_pin getMTerm] getSigType] eq "SIGNAL"} { $buffer_pin connect $new_net }
        if {[$buffer_pin isOutputSignal]} { $buffer_pin connect $old_net }
      }
      lassign [$inst getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts [format "eco_repair: %s/%s slack %.3f ns slew %.3f ns, %s on %s" [$inst getName] [[$iterm getMTerm] getName] \
        $slack $slew $name [$old_net getName]]
      incr count
    }
  }
  puts "eco_repair: $count weak drivers buffered"
}

# Note the masters of a functional ECO's start cells (ECO_KEEP_SIZES lists
# them), which must keep their places
set start_masters [dict create]
if {[info exists ::env(ECO_KEEP_SIZES)] && $::env(ECO_KEEP_SIZES) ne ""} {
  set stream [open $::env(ECO_KEEP_SIZES)]
  foreach name [split [string trim [read $stream]] "\n"] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { dict set start_masters $inst [$inst getMaster] }
  }
  close $stream
}

if {$step eq "setup"} {
  buffer_weak_drivers $::env(ECO_MARGIN) 0.6
  repair_design -max_wire_length 500 -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin $::env(ECO_MARGIN) -sequence "sizeup,swap" -repair_tns 100
} else {
  repair_timing -hold -hold_margin $::env(ECO_MARGIN)
}
# A start cell that the repair resized keeps its new size only where it
# still fits at its place among the other start cells; elsewhere it gets
# its old master back, since moving it would break the ECO's frozen
# placement. New cells are legalized around it later.
if {[dict size $start_masters]} {
  set resized 0
  set reverted 0
  foreach {inst master} $start_masters {
    if {[$inst getMaster] eq $master} continue
    incr resized
    set box [$inst getBBox]
    set blocked 0
    foreach other [$block getInsts] {
      if {$other eq $inst || (![dict exists $start_masters $other] && ![[$other getMaster] isBlock])} continue
      set other_box [$other getBBox]
      if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] &&
          [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        set blocked 1
        break
      }
    }
    if {$blocked} {
      $inst swapMaster $master
      incr reverted
    }
  }
  puts "eco_repair: $resized start cells resized, $reverted of them given their old size back, which did not fit"
}
lassign [summary $side] worst failing
puts [format "eco_repair: %s after %s worst %.3f ns, %d failing endpoints" $tag $side $worst $failing]

# List the new and resized cells for the routing step
set stream [open $::env(ECO_CHANGES) a]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [signature $inst]} {
    puts $stream $name
    incr changed
  }
}
close $stream
puts "eco_repair: $tag changed $changed cells"
write_db $::env(ECO_OUT)
