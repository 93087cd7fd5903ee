# Reference arrivals and port slack of the hand-off views

foreach name {REFERENCE_LIBS REFERENCE_NETLIST REFERENCE_TOP REFERENCE_SPEF REFERENCE_SDC REFERENCE_CORNER
    REFERENCE_MODE REFERENCE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set corner $::env(REFERENCE_CORNER)
set mode $::env(REFERENCE_MODE)
puts "reference_arrivals: $mode mode, $corner corner"

# Load the hand-off netlist, its SPEF and its standalone SDC. The netlist
# leaves out the antenna diodes and fill cells, whose lines in the SPEF
# OpenSTA warns about and skips.
foreach lib $::env(REFERENCE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(REFERENCE_NETLIST)
link_design $::env(REFERENCE_TOP)
read_spef $::env(REFERENCE_SPEF)
read_sdc $::env(REFERENCE_SDC)
if {![info exists ::mean_arrival_pins]} {
  error "$::env(REFERENCE_SDC) has no table of reference pins"
}
set_propagated_clock [all_clocks]

# Bring timing up to date, since OpenSTA crashes on an arrival that was
# never computed
sta::worst_slack_cmd max
set stream [open $::env(REFERENCE_OUT).part w]
puts $stream "# $mode $corner $::env(REFERENCE_SDC) $::env(REFERENCE_SPEF)"

# Write the early and late rising arrival at each clock's reference pin
dict for {clock name} $::mean_arrival_pins {
  set pin [get_pins $name]
  if {[llength $pin] != 1} {
    error "the reference pin $name of $clock is not in the netlist"
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "$clock reaches its reference pin $name with no arrival"
  }
  puts $stream [format "reference\t%s\t%s\t%.3f\t%.3f" $clock $name $early $late]
  puts [format "reference_arrivals: %s at %s, early %.3f, late %.3f ns" $clock $name $early $late]
}

# Give the worst slack and the clocks of the paths from or to some ports
proc worst_paths {side ports path_delay} {
  set paths [find_timing_paths -$side $ports -path_delay $path_delay -group_path_count 100000 -endpoint_path_count 1]
  if {![llength $paths]} {
    return {}
  }
  set worst ""
  set clocks {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    set clock [get_property $path [expr {$side eq "from" ? "startpoint_clock" : "endpoint_clock"}]]
    lappend clocks [get_name $clock]
  }
  list $worst [lsort -unique $clocks]
}

# Write the worst setup and hold slack of each port group
set groups(func) {
  "ADC buses" in {adc_bus*}
  "uplink" out {uplink_*}
  "AHB-Lite inputs" in {HSEL HADDR* HTRANS* HWRITE HSIZE* HBURST* HPROT* HMASTLOCK HWDATA* HREADY}
  "AHB-Lite outputs and irq" out {HREADYOUT HRESP HRDATA* irq}
  "scan outputs" out {scan_out*}
}
set groups(shift) {
  "scan inputs" in {scan_in*}
  "scan outputs" out {scan_out*}
  "resets" in {core_rst_n adc_rst_n link_rst_n hresetn}
}
foreach {label direction patterns} $groups($mode) {
  set ports [get_ports $patterns -filter "direction == [expr {$direction eq {in} ? {input} : {output}}]"]
  if {![llength $ports]} {
    error "no $direction port matches $patterns"
  }
  set side [expr {$direction eq "in" ? "from" : "to"}]
  set setup [worst_paths $side $ports max]
  set hold [worst_paths $side $ports min]
  if {![llength $setup] || ![llength $hold]} {
    error "the $label ports have no timed path in $mode mode"
  }
  set clocks [lsort -unique [concat [lindex $setup 1] [lindex $hold 1]]]
  puts $stream [format "ports\t%s\t%s\t%d\t%s\t%.3f\t%.3f" $label $direction [llength $ports] [join $clocks " "] \
    [lindex $setup 0] [lindex $hold 0]]
  puts [format "reference_arrivals: %s, %d ports on %s, setup slack %.3f, hold slack %.3f ns" $label [llength $ports] \
    [join $clocks ", "] [lindex $setup 0] [lindex $hold 0]]
}
close $stream
file rename -force $::env(REFERENCE_OUT).part $::env(REFERENCE_OUT)
puts "reference_arrivals: wrote $::env(REFERENCE_OUT)"
