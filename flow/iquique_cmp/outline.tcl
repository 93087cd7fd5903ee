# Top outline

# Read the partition size from its abstract
set lef_file [open $::env(PARTITION_LEF)]
set lef_text [read $lef_file]
close $lef_file
if {![regexp {MACRO\s+cmp_partition\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $lef_text -> ::partition_width ::partition_height]} {
  error "outline: no SIZE for cmp_partition in $::env(PARTITION_LEF)"
}

proc snap_down {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }
proc on_grid {value grid} { expr {abs($value / $grid - round($value / $grid)) < 1e-6} }

# Snap every edge to the site grid, so that rows and tracks line up
set ::site_width 0.48
set ::row_height 3.78

# Read the notch, which the analog layout fixes. NOTCH_FILE names another
# file for a test.
if {[info exists ::env(NOTCH_FILE)] && $::env(NOTCH_FILE) ne ""} {
  set ::notch_file $::env(NOTCH_FILE)
} else {
  set ::notch_file [file join [file dirname [file normalize [info script]]] notch.txt]
}
set notch_channel [open $::notch_file]
set notch_corners {}
foreach line [split [read $notch_channel] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {![regexp {^(x0|y0|x1|y1)\s+([0-9.]+)$} $line -> name value] || [dict exists $notch_corners $name]} {
    error "outline: unexpected line in $::notch_file: $line"
  }
  dict set notch_corners $name $value
}
close $notch_channel
foreach name {x0 y0 x1 y1} {
  if {![dict exists $notch_corners $name]} {
    error "outline: $::notch_file gives no $name"
  }
}
lassign [lmap name {x0 y0 x1 y1} {dict get $notch_corners $name}] notch_x0 notch_y0 notch_x1 notch_y1
if {!([on_grid $notch_x0 $::site_width] && [on_grid $notch_x1 $::site_width]
      && [on_grid $notch_y0 $::row_height] && [on_grid $notch_y1 $::row_height])} {
  error "outline: the notch $notch_x0 $notch_y0 $notch_x1 $notch_y1 is off the site and row grid"
}
if {!(0 < $notch_x0 && $notch_x0 < $notch_x1 && 0 < $notch_y0 && $notch_y0 < $notch_y1)} {
  error "outline: the notch $notch_x0 $notch_y0 $notch_x1 $notch_y1 is no box inside the first quadrant"
}

# Take the die from the notch, which holds the north-east corner, and the
# column from the notch's west edge. Each edge is a whole number of sites or
# rows, multiplied out as the snap procs do, so that every script that reads
# these values sees the same numbers as before the notch was an input.
set ::column_width [expr {round($notch_x0 / $::site_width) * $::site_width}]
set ::north_top [expr {round($notch_y0 / $::row_height) * $::row_height}]
set ::die_width [expr {round($notch_x1 / $::site_width) * $::site_width}]
set ::die_height [expr {round($notch_y1 / $::row_height) * $::row_height}]
set ::notch [list $::column_width $::north_top $::die_width $::die_height]

# Place the partitions and strips under the notch
set ::channel_width 40.0
set ::south_strip [snap_down 40.0 $::row_height]
set ::partition_x0 [snap_down [expr {$::column_width + $::channel_width}] $::site_width]
set ::partition_y0 $::south_strip
set ::partition_pitch [snap_down [expr {$::partition_width + $::channel_width}] $::site_width]
set ::partition_top [expr {$::partition_y0 + $::partition_height}]
set ::north_strip 150.0
set ::east_strip 20.0

# Stop when the partitions and strips do not fit under the notch
set partitions_east [expr {$::partition_x0 + 3 * $::partition_pitch + $::partition_width}]
if {$::partition_top + $::north_strip > $::north_top + 1e-6} {
  error [format "outline: the partitions reach %.3f um and the north strip needs %.1f um, above the notch at %.2f um" \
    $::partition_top $::north_strip $::north_top]
}
if {$partitions_east + $::east_strip > $::die_width + 1e-6} {
  error [format "outline: the partitions reach %.3f um and the east strip needs %.1f um, beyond the notch's east end at %.2f um" \
    $partitions_east $::east_strip $::die_width]
}

# Print the outline for make
if {[info exists ::argv0] && [file tail $::argv0] eq "outline.tcl"} {
  puts [format "0 0 %.2f %.2f" $::die_width $::die_height]
}
