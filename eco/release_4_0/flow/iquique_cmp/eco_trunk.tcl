# Trunk balance on the extracted top

# Pad the early partition branches of core_clk and adc_clk at their start
# until the four pin arrivals lie within 40 ps of their aim. The branches
# were balanced before routing with Metal5's estimate, and the routed layout
# put the four core_clk pins 370 ps apart (top_09).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the slow corner at sign-off's maximum RC while balancing, where the
# level gives that extraction: the flow's nominal one put the four core_clk
# pins within 58 ps, and sign-off read them 120 ps apart (run sign_01)
if {[info exists ::env(ECO_TRUNK_SPEF)] && $::env(ECO_TRUNK_SPEF) ne ""} {
  read_spef -corner slow $::env(ECO_TRUNK_SPEF)
  puts "eco_trunk: slow corner read at $::env(ECO_TRUNK_SPEF)"
}

proc arrival_at {iterm} {
  expr {double([get_property [sta::find_pin [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]] arrival_max_rise])}
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "eco_trunk: [$inst getName] has no output"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  foreach bterm [$net getBTerms] { return "" }
  return ""
}

# Find the first buffer of the branch that ends on a partition pin: the one
# whose input comes from a clock gate or from the port buffer
proc branch_start {sink} {
  set inst [driver_of [$sink getNet]]
  for {set depth 0} {$depth < 64} {incr depth} {
    set input [$inst findITerm A]
    set above [driver_of [$input getNet]]
    if {$above eq "" || [string match *gcp* [[$above getMaster] getName]] || [llength [[[$above findITerm A] getNet] getBTerms]]} {
      return $inst
    }
    set inst $above
  }
  error "eco_trunk: no branch start above [[$sink getInst] getName]"
}

# Read the partition's mean register arrival behind its clock pins
set stream [open $::env(ECO_PARTITION_LATENCY)]
set partition_latency [dict create]
foreach line [split [read $stream] "\n"] {
  if {[llength $line] == 3} { dict set partition_latency [lindex $line 0] [lindex $line 1] }
}
close $stream

# Give the mean arrival at the top's own registers of a clock
proc top_register_mean {clock_name} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    if {[string match u_partition* [get_full_name $pin]]} continue
    if {$clock_name ni [lmap other [get_property $pin clocks] {get_name $other}]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Find the first cell of a branch that ends on a reset stage: walk up the
# single-load chain to the net that fans out
proc chain_start {sink} {
  set inst [driver_of [$sink getNet]]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    set loads [llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]
    if {$loads > 1 || [driver_of $net] eq ""} {
      return $inst
    }
    set inst [driver_of $net]
  }
  error "eco_trunk: no branch start above [[$sink getInst] getName]"
}

# Pad the early branches to some sinks at their start until the sinks
# arrive within 40 ps of the latest one or of an aim
set pad_masters [list sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1]
set pad_count 0
proc balance_sinks {label sinks aim starter} {
  global block dbu pad_masters pad_count
  for {set round 0} {$round < 60} {incr round} {
    set arrivals [lmap sink $sinks { arrival_at $sink }]
    set latest [expr {max([tcl::mathfunc::max {*}$arrivals], $aim)}]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    if {$latest - $earliest <= 0.04} break
    set sink [lindex $sinks [lsearch -exact $arrivals $earliest]]
    set start [$starter $sink]
    set input [$start findITerm A]

    # Try each pad, longest first, and keep the first that does not overshoot
    set kept 0
    foreach name $pad_masters {
      set net [$input getNet]
      set pad [odb::dbInst_create $block [[ord::get_db] findMaster $name] "eco_trunk_pad_$pad_count"]
      set padded [odb::dbNet_create $block "eco_trunk_pad_${pad_count}_out"]
      $padded setSigType CLOCK
      $input disconnect
      [$pad findITerm A] connect $net
      [$pad findITerm X] connect $padded
      $input connect $padded
      lassign [$start getLocation] x y
      $pad setLocation [expr {$x - round(4 * $dbu)}] $y
      $pad setPlacementStatus PLACED
      set after [arrival_at $sink]
      if {$after <= $latest + 0.02} {
        incr pad_count
        set kept 1
        break
      }
      $input disconnect
      $input connect $net
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $padded
    }
    if {!$kept} break
  }
  foreach sink $sinks arrival $arrivals {
    puts [format "eco_trunk: %s/%s arrival %.3f ns" [[$sink getInst] getName] [[$sink getMTerm] getName] $arrival]
  }
  puts [format "eco_trunk: %s spread %.3f ns after %d rounds" $label [expr {$latest - $earliest}] $round]
}

# Aim every partition branch at the latest pin, or later where the top's
# own registers arrive later than the partitions' would, so that the two
# meet
foreach pin_name {core_clk adc_clk} {
  set sinks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cmp_partition"} { lappend sinks [$inst findITerm $pin_name] }
  }
  set aim [expr {[top_register_mean $pin_name] - [dict get $partition_latency $pin_name]}]
  puts [format "eco_trunk: %s top registers at %.3f ns, so the pins aim at %.3f ns or the latest pin" \
    $pin_name [top_register_mean $pin_name] $aim]
  balance_sinks $pin_name $sinks $aim branch_start
}

# Bring the partitions' reset stages, each at the end of its own branch
# along the north strip, to one arrival
foreach domain {core adc} {
  set sinks {}
  foreach inst [$block getInsts] {
    if {[string match *partition_${domain}_reset_n* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      lappend sinks [$inst findITerm CLK]
    }
  }
  if {[llength $sinks] != 4} {
    error "eco_trunk: found [llength $sinks] $domain reset stages, not 4"
  }
  balance_sinks "$domain reset stages" $sinks 0.0 chain_start
}

# Bring the top's own core_clk groups to the partitions' mean register
# arrival, as the trunk plan asks: each group hangs on the root net through
# a chain of its own, and is padded after its regional gate, or at its
# start where it has none. On the signing run of 5ed6d2d the pins could not
# come as early as the top's registers, so the framer's group stayed 0.44
# ns and the ungated group 0.19 ns ahead of the partitions' registers, and
# the domain's flat skew read 0.837 ns against 0.7.
proc is_clock_cell {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]
        || [string match sg13g2_inv_* $master] || [string match *gcp* $master]}
}
proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { return $iterm }
  }
  error "eco_trunk: [$inst getName] has no clock input"
}
proc loads_of {net} {
  set loads {}
  if {$net eq "NULL"} { return $loads }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}
proc sinks_under {inst} {
  set sinks {}
  set queue [list [[output_of $inst] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [loads_of $net] {
      set load [$iterm getInst]
      if {[is_clock_cell $load]} {
        if {[[$iterm getMTerm] getName] ni {A CLK}} continue
        lappend queue [[output_of $load] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}
proc mean_of {sinks} {
  expr {[tcl::mathop::+ {*}[lmap sink $sinks { arrival_at $sink }]] / double([llength $sinks])}
}
foreach clock_name {core_clk} {
  set net [[$block findBTerm $clock_name] getNet]
  while {[llength [loads_of $net]] == 1} {
    set net [[output_of [[lindex [loads_of $net] 0] getInst]] getNet]
  }
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cmp_partition"} { lappend pins [$inst findITerm $clock_name] }
  }
  set aim [expr {[mean_of $pins] + [dict get $partition_latency $clock_name]}]
  puts [format "eco_trunk: %s partition registers at %.3f ns on average, the top's groups aim there" $clock_name $aim]
  foreach start [loads_of $net] {
    # Walk the group's chain to the net where it fans out, and pad after
    # the last clock gate on the way
    set head [$start getInst]
    if {![is_clock_cell $head]} continue
    set point $head
    set inst $head
    for {set depth 0} {$depth < 64} {incr depth} {
      set below [loads_of [[output_of $inst] getNet]]
      if {[llength $below] != 1 || ![is_clock_cell [[lindex $below 0] getInst]]} break
      if {[string match *gcp* [[$inst getMaster] getName]]} { set point [[lindex $below 0] getInst] }
      set inst [[lindex $below 0] getInst]
    }
    set sinks [sinks_under $point]
    if {![llength $sinks] || [llength [lmap sink $sinks {
          if {[[[$sink getInst] getMaster] getName] eq "cmp_partition"} { set sink } else continue }]]} continue
    set before [mean_of $sinks]
    set input [input_of $point]
    set cells 0
    for {set round 0} {$round < 60 && [mean_of $sinks] < $aim - 0.04} {incr round} {
      set kept 0
      foreach name $pad_masters {
        set net_in [$input getNet]
        set pad [odb::dbInst_create $block [[ord::get_db] findMaster $name] "eco_trunk_pad_$pad_count"]
        set padded [odb::dbNet_create $block "eco_trunk_pad_${pad_count}_out"]
        $padded setSigType CLOCK
        $input disconnect
        [$pad findITerm A] connect $net_in
        [$pad findITerm X] connect $padded
        $input connect $padded
        lassign [$point getLocation] x y
        $pad setLocation [expr {$x - round(4 * $dbu)}] $y
        $pad setPlacementStatus PLACED
        if {[mean_of $sinks] <= $aim + 0.02} {
          incr pad_count
          incr cells
          set kept 1
          break
        }
        $input disconnect
        $input connect $net_in
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $padded
      }
      if {!$kept} break
    }

    # Pad each leaf of the group that still arrives over 0.15 ns ahead of
    # the aim, such as a lone register on a tap of its own (u_bridge's
    # cfg_valid[2], 0.35 ns ahead of its group in sign_01)
    set leaves [dict create]
    foreach sink $sinks {
      set driver [driver_of [$sink getNet]]
      if {$driver eq "" || ![is_clock_cell $driver] || [string match *gcp* [[$driver getMaster] getName]]} continue
      dict lappend leaves $driver $sink
    }
    set leaf_cells 0
    set leaf_count 0
    dict for {driver driven} $leaves {
      set leaf_loads [loads_of [[output_of $driver] getNet]]
      if {[llength $leaf_loads] != [llength $driven] || [mean_of $driven] >= $aim - 0.15} continue
      set leaf_input [input_of $driver]
      incr leaf_count
      for {set round 0} {$round < 20 && [mean_of $driven] < $aim - 0.04} {incr round} {
        set kept 0
        foreach name $pad_masters {
          set net_in [$leaf_input getNet]
          set pad [odb::dbInst_create $block [[ord::get_db] findMaster $name] "eco_trunk_pad_$pad_count"]
          set padded [odb::dbNet_create $block "eco_trunk_pad_${pad_count}_out"]
          $padded setSigType CLOCK
          $leaf_input disconnect
          [$pad findITerm A] connect $net_in
          [$pad findITerm X] connect $padded
          $leaf_input connect $padded
          lassign [$driver getLocation] x y
          $pad setLocation [expr {$x - round(4 * $dbu)}] $y
          $pad setPlacementStatus PLACED
          if {[mean_of $driven] <= $aim + 0.02} {
            incr pad_count
            incr leaf_cells
            set kept 1
            break
          }
          $leaf_input disconnect
          $leaf_input connect $net_in
          odb::dbInst_destroy $pad
          odb::dbNet_destroy $padded
        }
        if {!$kept} break
      }
    }
    set arrivals [lmap sink $sinks { arrival_at $sink }]
    puts [format "eco_trunk: %s group at %s: %d early leaves padded with %d cells" $clock_name [$point getName] $leaf_count $leaf_cells]
    puts [format "eco_trunk: %s group at %s: %d sinks from %.3f to %.3f ns on average with %d pad cells, %.3f to %.3f ns" \
      $clock_name [$point getName] [llength $sinks] $before [mean_of $sinks] $cells \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}
puts "eco_trunk: $pad_count pad cells"
if {[info exists ::env(ECO_TRUNK_SPEF)] && $::env(ECO_TRUNK_SPEF) ne ""} {
  read_spef -corner slow $::env(ECO_SPEF)
}

# Buffer every partition output whose net spans more than 300 um, beside
# the pin, so that the partition's own output cell drives only a short wire
# (the configuration return from u_partition3 drove 164 fF, top_09)
set output_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cmp_partition"} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL"} continue
    set xs {}
    set ys {}
    foreach other [$net getITerms] {
      lassign [$other getAvgXY] found x y
      if {$found} { lappend xs $x; lappend ys $y }
    }
    if {[llength $xs] < 2} continue
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span <= 300.0} continue
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "eco_output_buffer_$output_count"]
    set inside [odb::dbNet_create $block "eco_output_buffer_${output_count}_in"]
    $iterm disconnect
    $iterm connect $inside
    [$buffer findITerm A] connect $inside
    [$buffer findITerm X] connect $net
    set box [$iterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] + round(4 * $dbu)}]
    $buffer setPlacementStatus PLACED
    incr output_count
  }
}
puts "eco_trunk: $output_count partition outputs buffered"
