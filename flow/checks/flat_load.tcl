# Flat design, one mode and corner

# Check the session's settings
foreach name {FLAT_LIBS FLAT_PARTITION_NETLIST FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PARTITION_SPEF FLAT_SDC
  FLAT_PARTITION_SDC FLAT_TAG FLAT_SESSION} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set tag $::env(FLAT_TAG)
set started [clock seconds]

# Report progress with the session's time
proc progress {text} {
  puts "$::tag: progress $::env(FLAT_SESSION), [expr {[clock seconds] - $::started}] s, $text"
}

# Return what a report command prints, and stop on its error
proc capture {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} result]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $result
  }
  return $text
}

# Read the corner's cells and SRAMs
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Link the top over the routed partition
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design iquique_cmp
set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "cmp_partition"} {
    lappend partitions [get_full_name $cell]
  }
}
if {[llength $partitions] != 4} {
  error "found [llength $partitions] cmp_partition instances, expected 4"
}
puts "$tag: partitions [join $partitions { }]"
progress "linked"

# Read the top's parasitics, then the partition's once for each instance
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(FLAT_PARTITION_SPEF)
}
progress "parasitics read"

# Count drivers without parasitics that have a load. Physical-only cells
# (antenna diodes) are in the SPEF but not in the netlist, so their warnings
# are expected, and a driver with no load has no wire to extract. A
# partially annotated driver is counted only, since the partition's own
# SPEF has some.
set unannotated 0
set partial 0
set section ""
foreach line [split [capture {report_parasitic_annotation -report_unannotated}] "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line]} {
    set section unannotated
    continue
  }
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
    set section partial
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section eq "partial"} continue
  if {$section eq ""} {
    error "unexpected line in the annotation report: $line"
  }
  if {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    error "the annotation report names $name, which is no pin or port"
  }
  if {![llength $net]} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads]} {
    incr unannotated
    if {$unannotated <= 5} {
      puts "$tag: unannotated driver $name"
    }
  }
}
puts "$tag: unannotated_loaded_drivers $unannotated"
puts "$tag: partially_annotated_drivers $partial"

# Read the top constraints of the mode, on the built tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
progress "constraints read"

# Apply the partition's own crossing exceptions in every instance. The top's
# constraints time each partition through its abstract, which holds those
# crossings, so a flat run needs them again. Exceptions on the partition's
# ports are left out, since the top constrains its side of those ports.
# The commands run in a namespace of their own, so that their variables
# stay apart from this script's.
set sdc_file [open $::env(FLAT_PARTITION_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
set start [string first "\n# Crossings" $sdc_text]
if {$start < 0} {
  error "no Crossings section in $::env(FLAT_PARTITION_SDC)"
}
set commands {}
set command ""
foreach line [split [string range $sdc_text $start end] "\n"] {
  append command $line "\n"
  if {![info complete $command]} continue
  set text [string trim $command]
  set command ""
  if {$text eq "" || [string index $text 0] eq "#"} continue
  if {[string match *get_ports* $text]} continue
  lappend commands $text
}
set exceptions [llength [lsearch -all -regexp $commands {^set_(max_delay|false_path)}]]
if {!$exceptions} {
  error "no crossing exception in $::env(FLAT_PARTITION_SDC)"
}
foreach partition $partitions {
  current_instance $partition
  foreach text $commands {
    namespace eval ::partition_crossings $text
  }
}
current_instance
puts "$tag: partition_exceptions $exceptions per instance"

# Time every clock through its tree with the sign-off derates
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
puts "$tag: derate early 0.95 late 1.05"
