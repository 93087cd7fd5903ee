# Rows and notch keep-out

source [file join [file dirname [info script]] outline.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $::notch {expr {round($value * $dbu)}}] notch_x0 notch_y0 notch_x1 notch_y1

# Cut the rows around the partitions and output buffers
cut_rows -halo_width_x 4.8 -halo_width_y 3.78

# Shorten every row that reaches into the notch to the column, and the row
# under the notch too. That row's top rail would sit on the notch's edge,
# where the TopMetal1 columns end without a via, and in run top_07 it was fed
# from one cell far away (VSS at 1.13 V in the flow's IR analysis).
set shortened 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < $notch_y0 || [$box xMax] <= $notch_x0} continue
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr {($notch_x0 - [lindex $origin 0]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
  }
  incr shortened
}
puts "rows: shortened $shortened rows at the notch"

# Keep cells and wires out of the notch, on every routing layer
odb::dbBlockage_create $block $notch_x0 $notch_y0 $notch_x1 $notch_y1
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer $notch_x0 $notch_y0 $notch_x1 $notch_y1
}
