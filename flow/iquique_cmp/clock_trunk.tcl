# Clock trunks

source [file join [file dirname [info script]] outline.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::trunk_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set ::port_buffer [[ord::get_db] findMaster sg13g2_buf_16]
# Buffer spacing on the trunks. At 700 um the stages read 153 to 172 ps of
# slew at typical on the routed top (top_14), over the 150 ps bar.
set ::trunk_step 500.0
# Widest stretch of the north strip that one tap's tree covers. One tap for
# the strip left tree nets of 1.7 mm and leaves at 550 ps (top_14).
set ::strip_bin 450.0
# Liberty's fanout limit, which binds a root's branches too
set ::root_fanout 8
set ::trunk_nets {}
set ::trunk_count 0

proc um {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "clock_trunk: [$inst getName] has no output"
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![$iterm isSpecial]} { return $iterm }
  }
  error "clock_trunk: [$inst getName] has no input"
}

# Add a cell of the trunk at a place, fed from a net, and give its new output net
proc add_stage {master from x y} {
  set block [ord::get_db_block]
  set name "clock_trunk_$::trunk_count"
  incr ::trunk_count
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  [input_iterm $inst] connect $from
  [output_iterm $inst] connect $net
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  lappend ::trunk_nets [$net getName]
  lappend ::parasitics_dirty $from $net
  return $net
}

# Estimate again the wires of the nets that add_stage changed, or every
# net on the first call of a session's step. A full estimate and the timing
# update after it took about 4 s on the top, and the balance runs it for
# every pad cell, which made the clock-tree stage an hour long (top_18). A
# net's own estimate is exact for that net, and the netlist edits have
# already told the timer which delays to compute again.
set ::parasitics_dirty {}
proc update_clock_parasitics {} {
  if {![info exists ::parasitics_full]} {
    estimate_parasitics -placement
    set ::parasitics_full 1
    set ::parasitics_dirty {}
    return
  }
  foreach net [lsort -unique $::parasitics_dirty] {
    set name [string map {\\ {}} [$net getName]]
    set sta_net [sta::find_net $name]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      error "clock_trunk: the timer has no net $name to estimate"
    }
    est::estimate_parasitic_net $sta_net
  }
  set ::parasitics_dirty {}
}

# Lay a buffered branch from a net to one sink pin through waypoints in um,
# one buffer every trunk_step along the path and one beside each end
proc lay_branch {from sink waypoints} {
  $sink disconnect
  set points $waypoints
  lassign [lindex $points 0] x y
  set net [add_stage $::trunk_buffer $from $x $y]
  set first [input_iterm [[output_iterm_of_net $net] getInst]]
  set carried 0.0
  foreach point [lrange $points 1 end] {
    lassign $point next_x next_y
    set length [expr {abs($next_x - $x) + abs($next_y - $y)}]
    set travelled [expr {$::trunk_step - $carried}]
    while {$travelled < $length} {
      set fraction [expr {$travelled / $length}]
      set net [add_stage $::trunk_buffer $net [expr {$x + ($next_x - $x) * $fraction}] [expr {$y + ($next_y - $y) * $fraction}]]
      set travelled [expr {$travelled + $::trunk_step}]
    }
    set carried [expr {$length - ($travelled - $::trunk_step)}]
    set x $next_x
    set y $next_y
  }
  set net [add_stage $::trunk_buffer $net $x $y]
  $sink connect $net
  return $first
}

proc output_iterm_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "clock_trunk: [$net getName] has no driver"
}

# Put a port buffer beside a clock port, driving every load of the port
proc buffer_port {port_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set net [$port getNet]
  set box [$port getBBox]
  set x [expr {max(([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron], 2.0)}]
  set y [expr {max(([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron], 2.0)}]
  set loads [lmap iterm [$net getITerms] { set iterm }]
  foreach iterm $loads { $iterm disconnect }
  set root [add_stage $::port_buffer $net $x $y]
  foreach iterm $loads { $iterm connect $root }
  puts "clock_trunk: port buffer on $port_name drives [llength $loads] loads"
  return $root
}

# Move every load of a net but the given ones behind a buffer, which becomes
# the root of the top's own tree for that clock
proc split_top_sinks {net keep x y} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[lsearch -exact $keep $iterm] >= 0} continue
    lappend loads $iterm
  }
  foreach iterm $loads { $iterm disconnect }
  set tap [add_stage $::trunk_buffer $net $x $y]
  foreach iterm $loads { $iterm connect $tap }
  puts "clock_trunk: [llength $loads] top sinks of [$net getName] moved to [$tap getName]"
  return $tap
}

# Give the late arrival of a pin named as in the database
proc pin_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  expr {double([get_property [sta::find_pin [string map {\\ {}} $name]] arrival_max_rise])}
}

# Pad cells with the delay each is expected to add at the slow corner, in
# ns, which every insertion measures again
set ::pad_delay [dict create sg13g2_dlygate4sd3_1 0.8 sg13g2_dlygate4sd1_1 0.35 sg13g2_buf_2 0.12 sg13g2_buf_1 0.1]

# Add the longest pad cell that fits a gap at the input of a cell, and
# learn its delay from the arrival that it moves
proc pad_input {input gap x y probe} {
  set choice ""
  dict for {name delay} $::pad_delay {
    if {$delay <= $gap && ($choice eq "" || $delay > [dict get $::pad_delay $choice])} { set choice $name }
  }
  if {$choice eq ""} { return 0 }
  set before [pin_arrival $probe]
  set net [$input getNet]
  $input disconnect
  set padded [add_stage [[ord::get_db] findMaster $choice] $net $x $y]
  $input connect $padded
  update_clock_parasitics
  dict set ::pad_delay $choice [expr {[pin_arrival $probe] - $before}]
  return 1
}

# Pad the early branches at their start until the sink arrivals lie within
# the given spread
proc balance_branches {branches spread} {
  for {set round 0} {$round < 100} {incr round} {
    update_clock_parasitics
    set arrivals [lmap branch $branches { pin_arrival [lindex $branch 1] }]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    if {$latest - $earliest <= $spread} break
    set index [lsearch -exact $arrivals $earliest]
    lassign [lindex $branches $index] first_iterm sink x y
    if {![pad_input $first_iterm [expr {$latest - $earliest - $spread / 2.0}] $x $y $sink]} break
  }
  foreach branch $branches arrival $arrivals {
    puts [format "clock_trunk: %s/%s arrival %.3f ns" [[[lindex $branch 1] getInst] getName] \
      [[[lindex $branch 1] getMTerm] getName] $arrival]
  }
  puts [format "clock_trunk: spread %.3f ns after %d pad cells" [expr {$latest - $earliest}] $round]
}

# Estimate the trunks' wires as Metal5, where the router takes long
# horizontal nets, and not with the platform's clock wire, which is
# Metal2's and makes every stage half as fast again
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer Metal5

# Take the output buffers' SRAM clock pins off their nets, for
# cts_sram_attach.tcl, except those behind a clock gate. The write clocks
# below the framer's regional gate stay with its column cluster, whose leaves
# clock_balance.tcl brings to the group's arrival: attached after the tree,
# they hung on a leaf 716 um away and arrived 0.8 ns after the mean (top_13).
set ::detached_sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach pin_name {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver ne "" && [string match *gcp* [[$driver getMaster] getName]]} {
      puts "clock_trunk: [$inst getName]/$pin_name stays on [$net getName], behind [$driver getName]"
      continue
    }
    set clock_name [get_name [lindex [get_property [sta::find_pin [string map {\\ {}} "[$inst getName]/$pin_name"]] clocks] 0]]
    lappend ::detached_sram_clocks [list [$inst getName] $pin_name [$net getName] $clock_name]
    $iterm disconnect
    puts "clock_trunk: [$inst getName]/$pin_name off [$net getName] ($clock_name)"
  }
}

# Find the partitions and their clock pins
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] eq "cmp_partition"} { set inst } else continue }]]
if {[llength $partitions] != 4} {
  error "clock_trunk: found [llength $partitions] partitions, not 4"
}
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Lay the core_clk branches from each regional gate through the column gap,
# up the channel east of the column and along the north strip
set core_root [buffer_port core_clk]
set strip_y [expr {($::partition_top + $::north_top) / 2.0}]
set channel_x [expr {$::column_width + 10.0}]
set core_branches {}
set regional_clock_pins {}
set ::port_taps {}
foreach partition $partitions {
  set sink [$partition findITerm core_clk]
  set gate [[output_iterm_of_net [$sink getNet]] getInst]
  lappend regional_clock_pins [$gate findITerm CLK]
  lassign [$gate getLocation] gate_x gate_y
  set start_x [expr {$gate_x / double($dbu) + 8.0}]
  set start_y [expr {$gate_y / double($dbu)}]
  lassign [pin_centre $sink] pin_x pin_y

  # Take the port module's registers on the partition's gated clock off the
  # gate, so that they hang on the branch next to the partition
  set port_loads [lmap iterm [[$sink getNet] getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $sink} { set iterm } else continue
  }]
  foreach iterm $port_loads { $iterm disconnect }

  set first [lay_branch [$sink getNet] $sink [list [list $start_x $start_y] [list $channel_x $start_y] \
    [list $channel_x $strip_y] [list $pin_x $strip_y] [list $pin_x [expr {$pin_y + 6.0}]]]]
  lappend core_branches [list $first $sink [expr {$start_x - 4.0}] $start_y]
  puts "clock_trunk: core_clk branch to [$partition getName] from [$gate getName]"

  # Feed them from a tap on the branch's last net, at the centre of their
  # pins, which roots a tree of its own
  if {[llength $port_loads]} {
    set x_sum 0.0
    set y_sum 0.0
    foreach iterm $port_loads {
      lassign [pin_centre $iterm] x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
    }
    set tap [add_stage $::trunk_buffer [$sink getNet] [expr {$x_sum / [llength $port_loads]}] \
      [expr {$y_sum / [llength $port_loads]}]]
    foreach iterm $port_loads { $iterm connect $tap }
    lappend ::regional_roots $tap
    lappend ::port_taps [[output_iterm_of_net $tap] getInst]
    puts [format "clock_trunk: %d port module loads of [$partition getName] on a tap at %.1f %.1f" \
      [llength $port_loads] [expr {$x_sum / [llength $port_loads]}] [expr {$y_sum / [llength $port_loads]}]]
  }
}

# Keep the other regional gates on the root too, each with its own delay
# after the tree, and move the top's remaining core_clk sinks behind a tap
# beside the gates
set regional_gates {}
foreach iterm [$core_root getITerms] {
  set inst [$iterm getInst]
  if {[string match *gcp* [[$inst getMaster] getName]] && [string match u_clock_control.* [$inst getName]]
      && [lsearch -exact $regional_clock_pins $iterm] < 0} {
    lappend regional_clock_pins $iterm
    lappend regional_gates $inst
    puts "clock_trunk: [$inst getName] stays on the core_clk root"
  }
}
# Give the partitions' reset stages, which stand beside their partitions in
# the north strip, a tap of their own at the root and a buffered branch each
# along the strip, so that no leaf spans the strip
proc reset_stages {net domain} {
  set stages {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match *partition_${domain}_reset_n* [[$iterm getInst] getName]]} {
      lappend stages $iterm
    }
  }
  if {[llength $stages] != 4} {
    error "clock_trunk: found [llength $stages] $domain reset stages on [$net getName], not 4"
  }
  return $stages
}
proc lay_stage_branches {tap stages channel_x channel_y strip_y} {
  set branches {}
  foreach sink $stages {
    set box [[$sink getInst] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {[$box xMin] / double($dbu)}]
    set first [lay_branch $tap $sink [list [list $channel_x $channel_y] [list $channel_x $strip_y] [list $x $strip_y]]]
    lappend branches [list $first $sink [expr {$channel_x - 4.0}] $channel_y]
  }
  return $branches
}
set core_stages [reset_stages $core_root core]
foreach iterm $core_stages { $iterm disconnect }
set core_reset_tap [add_stage $::trunk_buffer $core_root 20.0 [expr {$start_y - 12.0}]]
lappend regional_clock_pins [input_iterm [[output_iterm_of_net $core_reset_tap] getInst]]
set core_stage_branches [lay_stage_branches $core_reset_tap $core_stages $channel_x [expr {$start_y - 12.0}] \
  [expr {$strip_y - 20.0}]]
set core_tap [split_top_sinks $core_root $regional_clock_pins 20.0 [expr {$start_y + 12.0}]]
set core_tap_loads [lmap iterm [$core_tap getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]

# Lay the adc_clk branches from the port along the south strip
set adc_port [$block findBTerm adc_clk]
set box [$adc_port getBBox]
set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set adc_root [buffer_port adc_clk]
set south_y [expr {$::south_strip / 2.0}]
set adc_branches {}
set adc_first {}
foreach partition $partitions {
  set sink [$partition findITerm adc_clk]
  lassign [pin_centre $sink] pin_x pin_y
  set first [lay_branch $adc_root $sink [list [list $port_x $south_y] [list $pin_x $south_y] \
    [list $pin_x [expr {$pin_y - 6.0}]]]]
  lappend adc_first $first
  lappend adc_branches [list $first $sink $port_x [expr {$south_y + 4.0}]]
  puts "clock_trunk: adc_clk branch to [$partition getName]"
}
# Carry the top's own adc_clk sinks, which sit in the north strip, up the
# channel next to the port to a tap in the strip, since the tree builder
# can place no buffer over the partitions
set adc_loads {}
foreach iterm [$adc_root getITerms] {
  if {[$iterm isInputSignal] && [lsearch -exact $adc_first $iterm] < 0} { lappend adc_loads $iterm }
}
set adc_stages [reset_stages $adc_root adc]
set adc_loads [lmap iterm $adc_loads { if {[lsearch -exact $adc_stages $iterm] >= 0} continue; set iterm }]
foreach iterm $adc_loads { $iterm disconnect }
set adc_channel_x [expr {$::partition_x0 + 2 * $::partition_pitch - $::channel_width / 2.0}]
set adc_top_root [add_stage $::trunk_buffer $adc_root [expr {$adc_channel_x - 4.0}] [expr {$south_y + 8.0}]]
foreach iterm $adc_loads { $iterm connect $adc_top_root }
puts "clock_trunk: [llength $adc_loads] top sinks of adc_clk behind [[[output_iterm_of_net $adc_top_root] getInst] getName]"

foreach iterm $adc_stages { $iterm disconnect }
set adc_reset_tap [add_stage $::trunk_buffer $adc_root [expr {$adc_channel_x - 8.0}] [expr {$south_y + 4.0}]]
set adc_stage_branches [lay_stage_branches $adc_reset_tap $adc_stages [expr {$adc_channel_x - 8.0}] $south_y \
  [expr {$strip_y - 20.0}]]

# Pad the branches of each clock to one arrival at the partition pins, and
# the reset stages' branches to one arrival at their stages
balance_branches $core_branches 0.03
balance_branches $adc_branches 0.03
balance_branches $core_stage_branches 0.03
balance_branches $adc_stage_branches 0.03
set ::stage_branches [list $core_stage_branches $adc_stage_branches]

# Put the platform's clock wire back for the tree builder, which sizes its
# leaves by it. With Metal5's it left leaves of the top's sparse sinks at
# 335 ps of slew at typical in top_09.
source $::env(PLATFORM_DIR)/setRC.tcl

# Put a buffer on the first free sites beside a gate, in the gate's row or
# the rows next to it, and fix it there. The tree builder moves the driver
# of a tree's root net to the centre of its sinks unless it is fixed. Every
# other fixed cell keeps 4 free sites on each side of the buffer: the
# gates' enable registers are fixed too, and the repair after the tree may size
# one up in place (sg13g2_sdfrbpq_1 to _2 is one site wider), which with
# the buffer flush against it left two fixed cells overlapping and stopped
# the detailed placement.
proc place_beside {inst gate} {
  set block [ord::get_db_block]
  set site [expr {round(0.48 * [$block getDbUnitsPerMicron])}]
  set clearance [expr {4 * $site}]
  set width [[$inst getMaster] getWidth]
  set gate_box [$gate getBBox]
  set height [expr {[$gate_box yMax] - [$gate_box yMin]}]
  set boxes {}
  foreach other [$block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] eq "NONE"} continue
    set box [$other getBBox]
    if {abs([$box yMin] - [$gate_box yMin]) <= 2 * $height} {
      set margin [expr {[$other getPlacementStatus] in {FIRM FIXED LOCKED} ? $clearance : 0}]
      lappend boxes [list [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]]
    }
  }
  foreach offset [list 0 $height [expr {-$height}] [expr {2 * $height}] [expr {-2 * $height}]] {
    set y [expr {[$gate_box yMin] + $offset}]
    set row ""
    foreach candidate [$block getRows] {
      if {[[$candidate getBBox] yMin] == $y} { set row $candidate }
    }
    if {$row eq ""} continue
    for {set x [$gate_box xMax]} {$x < [$gate_box xMax] + 200 * $site} {incr x $site} {
      set clear 1
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$y0 <= $y && $y1 > $y && $x0 < $x + $width && $x1 > $x} { set clear 0; break }
      }
      if {$clear} {
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        puts [format "clock_trunk: %s fixed beside %s at %.2f %.2f" [$inst getName] [$gate getName] \
          [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        return
      }
    }
  }
  error "clock_trunk: no free site beside [$gate getName]"
}

# Mean x of a cluster's pins
proc cluster_x {members} {
  set x_sum 0.0
  foreach iterm $members { set x_sum [expr {$x_sum + [lindex [pin_centre $iterm] 0]}] }
  return [expr {$x_sum / [llength $members]}]
}

# Carry a root to each cluster of its loads on a buffered branch: one
# cluster in the column and one for each stretch of the north strip, where
# the placer puts the top's sinks between their partitions and the framer.
# Each cluster's tap roots a tree of its own, and clock_balance.tcl brings
# the clusters to one mean arrival. The root's own net gets no tree, so the
# tree builder leaves its driver in place.
proc lay_clusters {root loads start_x start_y strip_route lane_y label} {
  set column {}
  set strip {}
  foreach iterm $loads {
    lassign [pin_centre $iterm] x y
    if {$x < $::column_width + $::channel_width} { lappend column $iterm } else { lappend strip [list $x $iterm] }
  }
  set clusters {}
  if {[llength $column]} { lappend clusters [list column $column] }
  set bin {}
  set bin_x 0.0
  foreach entry [lsort -real -index 0 $strip] {
    lassign $entry x iterm
    if {[llength $bin] && $x - $bin_x > $::strip_bin} {
      lappend clusters [list strip $bin]
      set bin {}
    }
    if {![llength $bin]} { set bin_x $x }
    lappend bin $iterm
  }
  if {[llength $bin]} { lappend clusters [list strip $bin] }

  # Merge the smallest strip cluster into its nearer neighbour until the root
  # drives no more branches than the library's fanout limit. A few sinks
  # placed apart made a ninth cluster in top_21.
  while {[llength $clusters] > $::root_fanout} {
    set first [expr {[lindex $clusters 0 0] eq "column" ? 1 : 0}]
    set smallest -1
    for {set i $first} {$i < [llength $clusters]} {incr i} {
      if {$smallest < 0 || [llength [lindex $clusters $i 1]] < [llength [lindex $clusters $smallest 1]]} {
        set smallest $i
      }
    }
    set left [expr {$smallest - 1}]
    set right [expr {$smallest + 1}]
    if {$left < $first} {
      set into $right
    } elseif {$right >= [llength $clusters]} {
      set into $left
    } else {
      set centre [cluster_x [lindex $clusters $smallest 1]]
      set into [expr {abs([cluster_x [lindex $clusters $left 1]] - $centre)
                      <= abs([cluster_x [lindex $clusters $right 1]] - $centre) ? $left : $right}]
    }
    set merged [list strip [concat [lindex $clusters $into 1] [lindex $clusters $smallest 1]]]
    set clusters [lreplace $clusters $into $into $merged]
    set clusters [lreplace $clusters $smallest $smallest]
  }
  foreach iterm $loads { $iterm disconnect }
  set taps {}
  foreach cluster $clusters {
    lassign $cluster kind members
    set x_sum 0.0
    set y_sum 0.0
    foreach iterm $members {
      lassign [pin_centre $iterm] x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
    }
    set centre_x [expr {$x_sum / [llength $members]}]
    set centre_y [expr {$y_sum / [llength $members]}]
    set tap [add_stage $::trunk_buffer $root $centre_x $centre_y]
    foreach iterm $members { $iterm connect $tap }
    set tap_input [input_iterm [[output_iterm_of_net $tap] getInst]]
    set waypoints [list [list $start_x $start_y]]
    if {$kind eq "strip"} {
      set waypoints [concat $waypoints $strip_route [list [list $centre_x $lane_y] [list $centre_x $centre_y]]]
    } else {
      lappend waypoints [list $centre_x $start_y] [list $centre_x $centre_y]
    }
    lay_branch $root $tap_input $waypoints
    lappend taps [[output_iterm_of_net $tap] getInst]
    lappend ::regional_roots $tap
    puts [format "clock_trunk: %s %s cluster of %d loads on a tap at %.1f %.1f" $label $kind \
      [llength $members] $centre_x $centre_y]
  }
  return $taps
}

# Buffer each other regional gate's output, since a gate of drive 1 cannot
# take the root of a tree (319 fF on the framer gate in top_09)
set ::cluster_taps {}
foreach gate $regional_gates {
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  foreach iterm $loads { $iterm disconnect }
  lassign [$gate getLocation] gate_x gate_y
  set root [add_stage $::trunk_buffer $net [expr {$gate_x / double($dbu) + 12.0}] [expr {$gate_y / double($dbu)}]]
  foreach iterm $loads { $iterm connect $root }
  place_beside [[output_iterm_of_net $root] getInst] $gate
  puts "clock_trunk: [$gate getName] drives its tree through [[[output_iterm_of_net $root] getInst] getName]"

  lappend ::cluster_taps [lay_clusters $root $loads [expr {$gate_x / double($dbu) + 30.0}] [expr {$gate_y / double($dbu)}] \
    [list [list $channel_x [expr {$gate_y / double($dbu)}]] [list $channel_x [expr {$strip_y + 20.0}]]] \
    [expr {$strip_y + 20.0}] [$gate getName]]
}

# The top's ungated core_clk sinks and its adc_clk sinks in the same way,
# from roots that stay where they were laid
set core_top_root [[output_iterm_of_net $core_tap] getInst]
place_beside $core_top_root [$block findInst u_clock_control.u_framer_gate.u_cell]
lappend ::cluster_taps [lay_clusters $core_tap $core_tap_loads 30.0 [expr {$start_y + 12.0}] \
  [list [list $channel_x [expr {$start_y + 12.0}]] [list $channel_x [expr {$strip_y + 30.0}]]] \
  [expr {$strip_y + 30.0}] [$core_top_root getName]]
lappend ::cluster_taps [lay_clusters $adc_top_root $adc_loads $adc_channel_x $south_y \
  [list [list $adc_channel_x [expr {$strip_y + 10.0}]]] [expr {$strip_y + 10.0}] adc_clk]

# Build trees from the taps and the other clock ports only, through every
# clock gate below them, so that the trunks are left as laid
proc clock_nets_below {net} {
  set found [list [$net getName]]
  set nets [list $net]
  while {[llength $nets]} {
    set current [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match *gcp* [[$inst getMaster] getName]]} continue
      set below [[$inst findITerm GCLK] getNet]
      if {$below eq "NULL"} continue
      lappend found [$below getName]
      lappend nets $below
    }
  }
  return $found
}
set regional_nets {}
foreach root $::regional_roots {
  set regional_nets [concat $regional_nets [clock_nets_below $root]]
}
set tree_nets [concat $regional_nets \
  [clock_nets_below [[$block findBTerm link_clk] getNet]] [clock_nets_below [[$block findBTerm hclk] getNet]]]
puts "clock_trunk: trees from [llength $tree_nets] nets"
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -buf_list {sg13g2_buf_4 sg13g2_buf_8} -clk_nets [join $tree_nets " "]]
# Note what clock_balance.tcl delays after the tree: each tap's driver and
# each regional gate other than the partitions'
set ::balance_points [list [list core_clk [[output_iterm_of_net $core_tap] getInst] A]]
foreach gate $regional_gates {
  lappend ::balance_points [list core_clk $gate CLK]
}
lappend ::balance_points [list adc_clk [[output_iterm_of_net $adc_top_root] getInst] A]
lappend ::balance_points [list core_clk [[output_iterm_of_net $core_reset_tap] getInst] A]
lappend ::balance_points [list adc_clk [[output_iterm_of_net $adc_reset_tap] getInst] A]
foreach tap $::port_taps {
  lappend ::balance_points [list core_clk $tap A]
}
