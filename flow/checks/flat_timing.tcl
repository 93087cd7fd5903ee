# Flat timing across the hierarchy

source [file join [file dirname [info script]] flat_load.tcl]

# Check the report settings
foreach name {FLAT_CHECKS FLAT_PATHS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}

# Summarize every path group of each check
foreach check $::env(FLAT_CHECKS) {
  set side [dict get {setup max hold min} $check]
  # Search once, which makes every path group
  find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} continue
    set label [string map {" " _} $group]
    set paths [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      puts "$tag: group $check $label none"
      continue
    }
    # Read each path list before the next search, which frees its paths
    set wns [get_property [lindex $paths 0] slack]
    set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
    set violators [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0.0]
    set tns 0.0
    foreach path $violators {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    puts [format "%s: group %s %s wns %.3f tns %.3f violators %d worst %s" $tag $check $label $wns $tns \
      [llength $violators] $endpoint]
  }
  puts [format "%s: total %s wns %.3f tns %.3f" $tag $check [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  progress "$check searched"
}

# List endpoints that no constraint reaches. OpenSTA also lists an endpoint
# whose only path starts at an unclocked port under a set_max_delay (the
# reset pins), so an endpoint with a constrained setup path is counted apart
# as bounded.
set unconstrained {}
set bounded 0
set count 0
foreach line [split [capture {check_setup -verbose -unconstrained_endpoints}] "\n"] {
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $line -> count]} continue
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
  set endpoint [get_pins -quiet $name]
  if {![llength $endpoint]} {
    set endpoint [get_ports $name]
  }
  if {[llength [find_timing_paths -to $endpoint -path_delay max -group_path_count 1]]} {
    incr bounded
  } else {
    lappend unconstrained $name
  }
}
if {$count != [llength $unconstrained] + $bounded} {
  error "check_setup counted $count unconstrained endpoints and listed [expr {[llength $unconstrained] + $bounded}]"
}
puts "$tag: unconstrained_endpoints [llength $unconstrained] bounded_only $bounded"
foreach name [lrange $unconstrained 0 9] {
  puts "$tag: unconstrained $name"
}

# Write the worst paths of every group
set paths_file $::env(FLAT_PATHS)
close [open $paths_file w]
foreach check $::env(FLAT_CHECKS) {
  set side [dict get {setup max hold min} $check]
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format end >> $paths_file
  report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 3 >> $paths_file
}
puts "$tag: paths $paths_file"
puts "$tag: end"
