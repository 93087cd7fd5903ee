# Top sinks against the partitions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# Estimate clock wires with the platform's clock wire, as the tree builder
# does. On release 4.0's routed top (sign_07), sign-off's maximum-RC
# extraction put every group of sinks within 0.08 ns of this estimate
# (framer 4.096 against 4.096 ns, port modules 4.57 to 4.71 against 4.54
# to 4.63), while Metal5's read them 0.3 to 0.9 ns early. A balance on
# Metal5's wire (top_19) left the column's groups apart by up to 0.77 ns
# once routed. The early port modules of top_18 were seen only with the
# global router's parasitics.

# The tree builder has added nets since the trunk script ran, so the first
# estimate of this step covers every net
unset -nocomplain ::parasitics_full

# Read the partition's mean register arrival behind its clock pins
set latency_file [file join $::env(PARTITION_DIR) cmp_partition_slow_latency.txt]
if {![file exists $latency_file]} {
  error "clock_balance: $latency_file is missing"
}
set stream [open $latency_file]
set partition_latency [dict create]
foreach line [split [read $stream] "\n"] {
  if {[llength $line] == 3} { dict set partition_latency [lindex $line 0] [lindex $line 1] }
}
close $stream

proc sta_pin {iterm} {
  sta::find_pin [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc is_clock_gate {inst} { string match *gcp* [[$inst getMaster] getName] }

proc is_clock_buffer {inst} {
  expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]}
}

# List the sinks below an output pin, each with the first clock gate on its
# way there ("" when there is none)
proc sinks_below {output} {
  set sinks {}
  set queue [list [list [$output getNet] ""]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net gate
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_clock_gate $inst]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        lappend queue [list [[$inst findITerm GCLK] getNet] [expr {$gate eq "" ? $inst : $gate}]]
      } elseif {[is_clock_buffer $inst]} {
        lappend queue [list [[output_iterm $inst] getNet] $gate]
      } else {
        lappend sinks [list $iterm $gate]
      }
    }
  }
  return $sinks
}

proc mean_arrival {sinks} {
  set total 0.0
  foreach sink $sinks {
    set total [expr {$total + [pin_arrival [lindex $sink 0]]}]
  }
  expr {$total / [llength $sinks]}
}

# Delay an input until the mean arrival of some sinks reaches a target
proc delay_to {input sinks target} {
  set inst [$input getInst]
  lassign [$inst getLocation] x y
  set x [expr {$x / double([[ord::get_db_block] getDbUnitsPerMicron]) - 2.0}]
  set y [expr {$y / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set cells 0
  for {set round 0} {$round < 30} {incr round} {
    update_clock_parasitics
    set mean [mean_arrival $sinks]
    if {$mean >= $target - 0.03} break
    if {![pad_input $input [expr {$target - $mean}] $x $y [lindex $sinks 0 0]]} break
    incr cells
  }
  return [list $mean $cells]
}

# Group sinks by the buffer that drives them
proc leaf_drivers {members} {
  set drivers [dict create]
  foreach sink $members {
    foreach other [[[lindex $sink 0] getNet] getITerms] {
      if {[$other isOutputSignal] && [is_clock_buffer [$other getInst]]} {
        dict lappend drivers [$other getInst] $sink
      }
    }
  }
  return $drivers
}

# Move some sinks of a leaf behind a buffer of their own where the leaf also
# drives other loads, so that a pad delays only them. Padding a shared
# driver moved the gated groups with the ungated sinks, which stayed 0.58 ns
# ahead of them.
proc own_leaf {driver driven} {
  set net [[output_iterm $driver] getNet]
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact [lmap sink $driven { lindex $sink 0 }] $iterm] < 0} { incr others }
  }
  if {!$others} { return $driver }
  set x_sum 0.0
  set y_sum 0.0
  foreach sink $driven {
    lassign [pin_centre [lindex $sink 0]] x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  foreach sink $driven { [lindex $sink 0] disconnect }
  set leaf [add_stage $::trunk_buffer $net [expr {$x_sum / [llength $driven]}] [expr {$y_sum / [llength $driven]}]]
  foreach sink $driven { [lindex $sink 0] connect $leaf }
  return [[output_iterm_of_net $leaf] getInst]
}

# Give each cluster of a sparse leaf its own leaf buffer, on a buffered
# branch from the leaf's driver where the cluster lies far from it. The
# tree builder stops splitting a region at 8 sinks whatever their spread,
# and left leaves of up to 900 um with 350 ps of slew at typical (top_12).
# Only the sinks are clustered: a buffer on the same net stays there, since
# leaves that also drive a buffer reached 550 ps when left alone (top_14).
set leaf_span 120.0
set cluster_diameter 60.0
proc is_sink {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_*df* $master] || [is_clock_gate $inst] || [string match RM_* $master]}
}
set split_count 0
set sparse {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  set other 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      if {[is_sink [$iterm getInst]]} { lappend sinks $iterm } else { incr other }
    }
  }
  if {$driver eq "" || ![is_clock_buffer $driver] || [llength $sinks] < 2} continue
  set xs [lmap iterm $sinks { lindex [pin_centre $iterm] 0 }]
  set ys [lmap iterm $sinks { lindex [pin_centre $iterm] 1 }]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span > $leaf_span} { lappend sparse [list $net $driver $sinks $span] }
}
set saved_step $::trunk_step
set ::trunk_step 300.0
foreach entry $sparse {
  lassign $entry net driver sinks span

  # Cluster the sinks along x, each cluster within the diameter
  set clusters {}
  foreach iterm [lsort -command {apply {{a b} {expr {[lindex [pin_centre $a] 0] < [lindex [pin_centre $b] 0] ? -1 : 1}}}} $sinks] {
    lassign [pin_centre $iterm] x y
    set placed 0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      lassign [lindex $clusters $index] x0 y0 x1 y1 members
      set nx0 [expr {min($x0, $x)}]
      set ny0 [expr {min($y0, $y)}]
      set nx1 [expr {max($x1, $x)}]
      set ny1 [expr {max($y1, $y)}]
      if {$nx1 - $nx0 + $ny1 - $ny0 <= $cluster_diameter} {
        lset clusters $index [list $nx0 $ny0 $nx1 $ny1 [concat $members [list $iterm]]]
        set placed 1
        break
      }
    }
    if {!$placed} { lappend clusters [list $x $y $x $y [list $iterm]] }
  }

  # Put a leaf buffer at each cluster's centre, fed straight from the
  # driver or over a branch where the cluster is far from it
  lassign [$driver getLocation] driver_x driver_y
  set driver_x [expr {$driver_x / double($dbu)}]
  set driver_y [expr {$driver_y / double($dbu)}]
  foreach cluster $clusters {
    lassign $cluster x0 y0 x1 y1 members
    set centre_x [expr {($x0 + $x1) / 2.0}]
    set centre_y [expr {($y0 + $y1) / 2.0}]
    foreach iterm $members { $iterm disconnect }
    set leaf [add_stage $::trunk_buffer $net $centre_x $centre_y]
    foreach iterm $members { $iterm connect $leaf }
    set distance [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
    if {$distance > $::trunk_step} {
      lay_branch $net [input_iterm [[output_iterm_of_net $leaf] getInst]] \
        [list [list $driver_x $driver_y] [list $centre_x $driver_y] [list $centre_x $centre_y]]
    }
    incr split_count
  }
  puts [format "clock_balance: leaf %s of %s spans %.0f um, %d sinks in %d clusters" [$net getName] [$driver getName] \
    $span [llength $sinks] [llength $clusters]]
}
set ::trunk_step $saved_step
puts "clock_balance: [llength $sparse] sparse leaves split into $split_count leaf buffers"
update_clock_parasitics

# Bring the reset stages' branches to one arrival again with the clock
# wire that the tree was built with, since the trunk script balanced them
# on Metal5's
foreach branches $::stage_branches {
  balance_branches $branches 0.03
}

# Bring the clusters of each regional gate's tree to one mean arrival
foreach taps $::cluster_taps {
  set means {}
  foreach tap $taps {
    lappend means [mean_arrival [sinks_below [output_iterm $tap]]]
  }
  set latest [tcl::mathfunc::max {*}$means]
  foreach tap $taps mean $means {
    lassign [delay_to [$tap findITerm A] [sinks_below [output_iterm $tap]] $latest] after cells
    puts [format "clock_balance: cluster tap %s from %.3f to %.3f ns with %d delay cells" [$tap getName] $mean $after $cells]
  }
}

# Balance every point that the trunk script left: first the leaves and the
# gated groups below it against its latest group, then all points of a
# clock to one arrival
update_clock_parasitics
set point_state [dict create]
foreach point $::balance_points {
  lassign $point clock_name inst pin_name
  set input [$inst findITerm $pin_name]
  set sinks [sinks_below [output_iterm $inst]]
  if {![llength $sinks]} {
    error "clock_balance: no sink below [$inst getName]"
  }

  # Group the sinks by their first clock gate
  set groups [dict create]
  foreach sink $sinks {
    dict lappend groups [lindex $sink 1] $sink
  }

  # Bring the leaves of each group to the group's latest leaf, by padding
  # the input of each buffer that drives sinks, since a split leaf puts some
  # of a group's sinks behind a branch
  set padded 0
  dict for {gate members} $groups {
    set drivers [leaf_drivers $members]
    if {[dict size $drivers] < 2} continue
    set group_latest 0.0
    dict for {driver driven} $drivers {
      set group_latest [expr {max($group_latest, [mean_arrival $driven])}]
    }
    dict for {driver driven} $drivers {
      if {$driver eq $inst} continue
      lassign [delay_to [$driver findITerm A] $driven $group_latest] mean cells
      incr padded $cells
    }
  }

  # Pad the ungated sinks' leaves to the latest group, so that they do not
  # stay ahead of the gated groups (1.7 ns ahead below the framer's gate at
  # first)
  set latest 0.0
  dict for {gate members} $groups {
    set latest [expr {max($latest, [mean_arrival $members])}]
  }
  if {[dict exists $groups ""]} {
    dict for {driver driven} [leaf_drivers [dict get $groups ""]] {
      if {$driver eq $inst} continue
      if {$latest - [mean_arrival $driven] > 0.15} { set driver [own_leaf $driver $driven] }
      lassign [delay_to [$driver findITerm A] $driven $latest] mean cells
      incr padded $cells
    }
    set latest 0.0
    dict for {gate members} $groups {
      set latest [expr {max($latest, [mean_arrival $members])}]
    }
  }
  dict for {gate members} $groups {
    if {$gate eq ""} continue
    lassign [delay_to [$gate findITerm CLK] $members $latest] mean cells
    incr padded $cells
  }

  dict set point_state $inst [list $clock_name $input $sinks [dict size $groups] $padded]
}

# Bring every point to one arrival for its clock: the partitions' registers
# (the mean arrival at the partition pins plus the partition's own mean
# register arrival), or the latest point where a point cannot come that
# early, since a point is only ever delayed. The ECO then aims the
# partition pins at the top's registers.
set targets [dict create]
dict for {inst state} $point_state {
  lassign $state clock_name input sinks
  set pins {}
  foreach inst_partition [$block getInsts] {
    if {[[$inst_partition getMaster] getName] eq "cmp_partition"} {
      lappend pins [list [$inst_partition findITerm $clock_name] ""]
    }
  }
  set partition_target [expr {[mean_arrival $pins] + [dict get $partition_latency $clock_name]}]
  set point_mean [mean_arrival $sinks]
  if {![dict exists $targets $clock_name]} { dict set targets $clock_name $partition_target }
  dict set targets $clock_name [expr {max([dict get $targets $clock_name], $point_mean)}]
}
dict for {clock_name target} $targets {
  puts [format "clock_balance: %s points aim at %.3f ns" $clock_name $target]
}
dict for {inst state} $point_state {
  lassign $state clock_name input sinks group_count padded
  set target [dict get $targets $clock_name]
  lassign [delay_to $input $sinks $target] mean cells
  set spread [expr {[tcl::mathfunc::max {*}[lmap sink $sinks { pin_arrival [lindex $sink 0] }]] -
                    [tcl::mathfunc::min {*}[lmap sink $sinks { pin_arrival [lindex $sink 0] }]]}]
  puts [format "clock_balance: %s below %s: %d sinks in %d groups, %d delay cells in the groups and %d at the point, mean %.3f ns against %.3f ns, spread %.3f ns" \
    $clock_name [$inst getName] [llength $sinks] $group_count $padded $cells $mean $target $spread]
}

# Repair timing with the SRAMs back on the tree
source [file join [file dirname [info script]] .. common cts_repair.tcl]
