# Scan chains of the top's own flops

set block [ord::get_db_block]

# Read one chain for each clock from SCAN_CHAINS, for example "core_clk:16"
set chain_of_clock {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock chain
  if {![string is integer -strict $chain]} {
    error "scan_stitch: $entry must name one chain for its clock"
  }
  dict set chain_of_clock $clock $chain
}

# Trace a clock pin back through gates and buffers to its clock port
proc clock_port {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { return "" }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$driver findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Sort the scan flops by clock
set members {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $chain_of_clock $port]} {
    error "scan_stitch: [$inst getName] is clocked from '$port', which has no chain"
  }
  dict lappend members [dict get $chain_of_clock $port] $inst
}

# Order each chain from its scan_in port by nearest neighbour
proc order_chain {start flops} {
  set points [lmap inst $flops { concat [centre $inst] [list $inst] }]
  set order {}
  lassign $start x y
  while {[llength $points]} {
    set best 0
    set best_distance inf
    set index 0
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$distance < $best_distance} { set best $index; set best_distance $distance }
      incr index
    }
    lassign [lindex $points $best] x y inst
    lappend order $inst
    set points [lreplace $points $best $best]
  }
  return $order
}

# Keep a synchronizer's first stage off the end of a chain, since it must
# drive nothing but its second stage and the next scan input: move the
# last other flop to the end instead
proc is_first_stage {inst} { string match $::env(SCAN_NO_TAIL) [$inst getName] }

proc move_off_end {order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![is_first_stage [lindex $order $index]]} {
      set last [lindex $order $index]
      return [concat [lreplace $order $index $index] [list $last]]
    }
  }
  error "scan_stitch: every flop of a chain is a synchronizer's first stage"
}

# Add a buffer beside a port, between two nets
proc port_buffer {bterm input_net output_net} {
  set block [ord::get_db_block]
  set name [string map {[ _ ] {}} [$bterm getName]]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "scan_port_buffer_$name"]
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output_net
  set box [$bterm getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
  puts "scan_stitch: port buffer [$inst getName]"
}

# Find the net that a port drives into the core, past its port buffer. A
# scan input that the RTL left unread has none, so give it one.
proc port_load_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match sg13g2_buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[lindex $loads 0] getInst] findITerm X]
    return [$net getNet]
  }
  foreach iterm $loads { $iterm disconnect }
  set inside [odb::dbNet_create [ord::get_db_block] "[string map {[ _ ] {}} [$bterm getName]]_buffered"]
  port_buffer $bterm $net $inside
  foreach iterm $loads { $iterm connect $inside }
  return $inside
}

# Hand scan_out its chain's last flop, in place of the tie that the RTL left
proc drive_port {bterm qnet} {
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver ne "" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
    set tie_driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set tie_driver $iterm }
    }
    $input disconnect
    $input connect $qnet
    set driver $tie_driver
  } else {
    # Drive the port through a buffer of its own, since the chain's last Q
    # also feeds the logic
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
      $bterm connect $net
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { $iterm disconnect }
    }
    port_buffer $bterm $qnet $net
  }
  if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    set tie [$driver getInst]
    set old [$driver getNet]
    odb::dbInst_destroy $tie
    if {$old ne "NULL" && ![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
      odb::dbNet_destroy $old
    }
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $members]] {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan_stitch: chain $chain has no scan ports"
  }
  set pin_box [$in_port getBBox]
  set start [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set order [order_chain $start [dict get $members $chain]]
  set order [move_off_end $order]

  # Link scan_in, each flop's Q and scan_out
  set previous [port_load_net $in_port]
  foreach inst $order {
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      error "scan_stitch: [$inst getName] has no Q net"
    }
  }
  drive_port $out_port $previous
  set line "chain $chain: [llength $order] flops, first [[lindex $order 0] getName], last [[lindex $order end] getName]"
  puts "scan_stitch: $line"
  puts $report $line
}
close $report

# Remove tie cells that the scan data pins no longer use
set removed 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      incr used [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
  }
  if {$used == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "scan_stitch: removed $removed unused tie cells"
