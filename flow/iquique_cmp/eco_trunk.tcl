# Trunk balance on the extracted top

# Pad the early partition branches of core_clk and adc_clk at their start
# until the four pin arrivals lie within 40 ps. The branches were balanced
# before routing with Metal5's estimate, and the routed layout put the four
# core_clk pins 370 ps apart (top_09).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc arrival_at {iterm} {
  expr {double([get_property [sta::find_pin [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]] arrival_max_rise])}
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

set pad_masters [list sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1]
set pad_count 0
foreach pin_name {core_clk adc_clk} {
  set sinks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cmp_partition"} { lappend sinks [$inst findITerm $pin_name] }
  }
  for {set round 0} {$round < 40} {incr round} {
    set arrivals [lmap sink $sinks { arrival_at $sink }]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    if {$latest - $earliest <= 0.04} break
    set sink [lindex $sinks [lsearch -exact $arrivals $earliest]]
    set start [branch_start $sink]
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
    puts [format "eco_trunk: %s/%s arrival %.3f ns" [[$sink getInst] getName] $pin_name $arrival]
  }
  puts [format "eco_trunk: %s spread %.3f ns after %d rounds" $pin_name [expr {$latest - $earliest}] $round]
}
puts "eco_trunk: $pad_count pad cells"
