# Tie cells beside their loads
#
# The floorplan's tie repair leaves each new tie cell where the netlist's one
# tie cell stood, and global placement does not pull them back: on the top
# (top_19) 867 of 2,153 tie cells stood over 50 um from their load, those of
# the output buffer's SRAMs up to 3.8 mm away, and 40 of them piled up in
# the south strip, where global routing overflowed. Move each tie cell to
# the middle of its loads, or just outside the macro edge that holds a
# macro pin, and let detailed placement legalize it there.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_row [expr {round(3.78 * $dbu)}]

proc tie_target {iterm row} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    return [list $x $y]
  }
  # Step out of the macro through the edge nearest to the pin
  set macro [$inst getBBox]
  set gaps [list [expr {$y - [$macro yMin]}] [expr {[$macro yMax] - $y}] \
                 [expr {$x - [$macro xMin]}] [expr {[$macro xMax] - $x}]]
  set nearest [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
  switch $nearest {
    0 { return [list $x [expr {[$macro yMin] - 2 * $row}]] }
    1 { return [list $x [expr {[$macro yMax] + $row}]] }
    2 { return [list [expr {[$macro xMin] - 4 * $row}] $y] }
    default { return [list [expr {[$macro xMax] + 2 * $row}] $y] }
  }
}

set die [$block getDieArea]
set moved 0
set far_before 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne "sg13g2_tielo" && $master ne "sg13g2_tiehi"} continue
  if {[$inst isFixed] || [$inst getPlacementStatus] eq "NONE"} continue
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  if {$output eq "" || [$output getNet] eq "NULL"} continue
  set xs {}
  set ys {}
  foreach load [[$output getNet] getITerms] {
    if {$load eq $output || ![$load isInputSignal]} continue
    lassign [tie_target $load $tie_row] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set x [expr {min(max($x, [$die xMin]), [$die xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$die yMin]), [$die yMax] - [[$inst getMaster] getHeight])}]
  lassign [$inst getLocation] old_x old_y
  if {abs($old_x - $x) + abs($old_y - $y) > 50 * $dbu} { incr far_before }
  $inst setLocation $x $y
  incr moved
}
puts "tie_place: $moved tie cells moved beside their loads, $far_before of them had stood over 50 um away"
