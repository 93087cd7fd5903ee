# Partition port modules in the north strip

source [file join [file dirname [info script]] outline.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_dbu [expr {round($::site_width * $dbu)}]
set row_dbu [expr {round($::row_height * $dbu)}]

# Find each partition's port module by its instance name
set port_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^g_port\\?\[(\d+)\\?\]\.u_port\.} [$inst getName] -> index]} {
    dict lappend port_cells $index $inst
  }
}
foreach index {0 1 2 3} {
  if {![dict exists $port_cells $index]} {
    error "port_place: no cells of g_port\[$index\].u_port"
  }
}
if {[dict size $port_cells] != 4} {
  error "port_place: port modules [lsort [dict keys $port_cells]], not 0 to 3"
}

# Take the box's rows from the first row above the partitions up to the
# lower edge of the trunk lane in the strip's middle, which the trunk's
# buffers and the strip's long wires keep
set strip_y [expr {($::partition_top + $::north_top) / 2.0}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= round($::partition_top * $dbu) && [$box yMax] <= round(($strip_y - 8.0) * $dbu)} {
    lappend rows [$box yMin]
  }
}
set rows [lsort -integer -unique $rows]
if {[llength $rows] < 4} {
  error "port_place: [llength $rows] rows between the partitions and the trunk lane"
}
set box_y0 [lindex $rows 0]
set box_y1 [expr {[lindex $rows end] + $row_dbu}]

# Give each cell a target: the pins it drives or reads on its partition,
# then the mean of its placed neighbours inside the module
proc pin_x {iterm} {
  set box [$iterm getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}
set ::port_placement_fill 0.30
foreach index [lsort -integer [dict keys $port_cells]] {
  set partition [$block findInst u_partition$index]
  if {$partition eq "NULL"} {
    error "port_place: no u_partition$index for g_port\[$index\].u_port"
  }
  set cells [dict get $port_cells $index]
  set members [dict create]
  foreach inst $cells { dict set members [$inst getName] 1 }

  set target [dict create]
  set pins {}
  foreach inst $cells {
    set xs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $partition} {
          lappend xs [pin_x $other]
          lappend pins [pin_x $other]
        }
      }
    }
    if {[llength $xs]} {
      dict set target [$inst getName] [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    }
  }
  if {![llength $pins]} {
    error "port_place: g_port\[$index\].u_port has no net to u_partition$index"
  }
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $cells {
      if {[dict exists $target [$inst getName]]} continue
      set xs {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
          set name [[$other getInst] getName]
          if {[dict exists $target $name]} { lappend xs [dict get $target $name] }
        }
      }
      if {[llength $xs]} {
        dict set target [$inst getName] [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
      }
    }
  }

  # Size the box over the partition's pins, widened on both sides until the
  # module's cells take no more than the fill share of its rows
  set area 0
  foreach inst $cells {
    set master [$inst getMaster]
    incr area [expr {[$master getWidth] * [$master getHeight]}]
  }
  set x0 [expr {[tcl::mathfunc::min {*}$pins] - round(20.0 * $dbu)}]
  set x1 [expr {[tcl::mathfunc::max {*}$pins] + round(20.0 * $dbu)}]
  while {double($area) / (double($x1 - $x0) * ($box_y1 - $box_y0)) > $::port_placement_fill} {
    incr x0 [expr {-10 * $site_dbu}]
    incr x1 [expr {10 * $site_dbu}]
  }
  set part_box [$partition getBBox]
  set x0 [expr {max($x0, [$part_box xMin]) / $site_dbu * $site_dbu}]
  set x1 [expr {min($x1, [$part_box xMax]) / $site_dbu * $site_dbu}]
  set fill [expr {double($area) / (double($x1 - $x0) * ($box_y1 - $box_y0))}]
  if {$fill > $::port_placement_fill} {
    error [format "port_place: g_port\[%d\].u_port fills %.0f%% of the strip above u_partition%d" $index \
      [expr {100.0 * $fill}] $index]
  }

  # Keep the cells in a region of that box for every later placement
  set region [odb::dbRegion_create $block port_region_$index]
  odb::dbBox_create $region $x0 $box_y0 $x1 $box_y1
  set group [odb::dbGroup_create $region port_group_$index]

  # Spread the cells evenly over the box in the order of their targets, and
  # over its rows in turn, so that each keeps its place relative to the
  # others. Placed at their targets, they stood in the middle third of each
  # box, and the router overflowed by a track above u_partition2's module
  # (top_18).
  set centre [expr {($x0 + $x1) / 2}]
  set order [lsort -real -index 1 [lmap inst $cells {
    list $inst [expr {[dict exists $target [$inst getName]] ? [dict get $target [$inst getName]] : $centre}]
  }]]
  set count 0
  set cell_count [llength $order]
  foreach entry $order {
    lassign $entry inst
    $group addInst $inst
    set width [[$inst getMaster] getWidth]
    set x [expr {$x0 + ($count + 0.5) * ($x1 - $x0) / double($cell_count)}]
    set x [expr {min(max(round($x) - $width / 2, $x0), $x1 - $width) / $site_dbu * $site_dbu}]
    set y [lindex $rows [expr {$count % [llength $rows]}]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr count
  }
  puts [format "port_place: %d cells of g_port\[%d\].u_port in %.2f to %.2f by %.2f to %.2f um, %.0f%% full, %d pins" \
    $count $index [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$box_y0 / double($dbu)}] \
    [expr {$box_y1 / double($dbu)}] [expr {100.0 * $fill}] [llength $pins]]
}
