# Partition port paths, flat and alone

foreach name {BUDGET_LEVEL BUDGET_PORTS BUDGET_SIDES BUDGET_PATHS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}

# Load the top over its partitions, or the partition alone
if {$::env(BUDGET_LEVEL) eq "flat"} {
  source [file join [file dirname [info script]] flat_load.tcl]
} elseif {$::env(BUDGET_LEVEL) eq "partition"} {
  foreach name {FLAT_LIBS FLAT_PARTITION_NETLIST FLAT_PARTITION_SPEF FLAT_PARTITION_SDC FLAT_TAG FLAT_SESSION} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  set tag $::env(FLAT_TAG)
  set started [clock seconds]
  proc progress {text} {
    puts "$::tag: progress $::env(FLAT_SESSION), [expr {[clock seconds] - $::started}] s, $text"
  }
  foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(FLAT_PARTITION_NETLIST)
  link_design cmp_partition
  read_spef $::env(FLAT_PARTITION_SPEF)
  progress "parasitics read"

  # Read the partition's own constraints, with its derates and port budgets
  set ::clock_tree_built 1
  read_sdc $::env(FLAT_PARTITION_SDC)
  set_propagated_clock [all_clocks]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  puts "$tag: derate early 0.95 late 1.05"
} else {
  error "BUDGET_LEVEL is $::env(BUDGET_LEVEL), not flat or partition"
}
progress "constraints read"

# Report the worst path of every port bit on each side. Flat, the path
# runs through the partition's pin; alone, it starts or ends at the port.
set paths_file $::env(BUDGET_PATHS)
close [open $paths_file w]
set first_side [lindex $::env(BUDGET_SIDES) 0]
set instances [expr {$::env(BUDGET_LEVEL) eq "flat" ? $partitions : {{}}}]
foreach {direction pattern} $::env(BUDGET_PORTS) {
  set ports [lsort -dictionary [lmap port [get_ports -quiet $pattern] {get_full_name $port}]]
  if {$::env(BUDGET_LEVEL) eq "flat"} {
    set prefix [lindex $partitions 0]/
    set ports [lsort -dictionary [lmap pin [get_pins -quiet $prefix$pattern] {
      string range [get_full_name $pin] [string length $prefix] end
    }]]
  }
  if {![llength $ports]} {
    error "no partition port matches $pattern"
  }
  set worst ""
  foreach instance $instances {
    foreach port $ports {
      if {$instance eq ""} {
        set object [get_ports $port]
        set way [expr {$direction eq "input" ? "-from" : "-to"}]
        set name $port
      } else {
        set object [get_pins $instance/$port]
        set way -through
        set name $instance/$port
      }
      foreach side $::env(BUDGET_SIDES) {
        set paths [find_timing_paths -path_delay $side $way $object -group_path_count 1 -endpoint_path_count 1]
        if {![llength $paths]} {
          puts "$tag: port $side $direction $name none"
          continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set far [get_full_name [get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]]
        set clocks [lmap property {startpoint_clock endpoint_clock} {
          set clock [get_property $path $property]
          expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}
        }]
        puts [format "%s: port %s %s %s slack %.4f far %s clocks %s" $tag $side $direction $name $slack $far $clocks]
        if {$side eq $first_side && ($worst eq "" || $slack < [lindex $worst 0])} {
          set worst [list $slack $way $object]
        }
      }
    }
  }

  # Keep the pattern's worst path of the first side in full, clocks expanded
  if {$worst ne ""} {
    lassign $worst slack way object
    report_checks -path_delay $first_side $way $object -format full_clock_expanded -fields {slew cap} -digits 3 \
      >> $paths_file
  }
  progress "$pattern reported"
}
puts "$tag: paths $paths_file"
puts "$tag: end"
