# Hand-off SDC without the sign-off command's helper

foreach name {STANDALONE_LIBS STANDALONE_ODB STANDALONE_SPEF STANDALONE_SDC STANDALONE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "sdc_standalone: FAIL $name is not set"
    exit 1
  }
}
foreach lib $::env(STANDALONE_LIBS) {
  read_liberty $lib
}
read_db $::env(STANDALONE_ODB)
read_spef $::env(STANDALONE_SPEF)
set ::clock_tree_built 1
source $::env(STANDALONE_SDC)
set_propagated_clock [all_clocks]

# Find the reference pin that the helper chooses for each clock on this
# layout
set pins {}
foreach clock [all_clocks] {
  if {[get_property $clock is_virtual]} continue
  set words [at_mean_arrival [get_name $clock]]
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    puts "sdc_standalone: FAIL no reference pin for [get_name $clock]: $words"
    exit 1
  }
  set pin [get_full_name [lindex $words [expr {$index + 1}]]]
  lappend pins [get_name $clock] $pin
  puts "sdc_standalone: [get_name $clock] reference pin $pin"
}

# Replace the helper's source line with a table of those pins and a
# procedure of the same name that looks them up
set stream [open $::env(STANDALONE_SDC)]
set lines [split [read $stream] "\n"]
close $stream
set matches [lsearch -all -regexp $lines {^\s*source\s+\S*/sdc\.tcl\s*$}]
if {[llength $matches] != 1} {
  puts "sdc_standalone: FAIL [llength $matches] lines source the helper in $::env(STANDALONE_SDC), expected one"
  exit 1
}
set table [list \
  "# Port budgets count from the register nearest the mean clock arrival," \
  "# which was chosen at the slow corner on the routed layout" \
  "set mean_arrival_pins \{"]
foreach {clock pin} $pins {
  lappend table "  $clock \{$pin\}"
}
lappend table "\}" \
  "proc at_mean_arrival \{clock\} \{" \
  "  list -clock \$clock -reference_pin \[get_pins \[dict get \$::mean_arrival_pins \$clock\]\]" \
  "\}"
set index [lindex $matches 0]
set lines [concat [list "# Written by flow/common/sdc_standalone.tcl from $::env(STANDALONE_SDC)"] \
  [lrange $lines 0 [expr {$index - 1}]] $table [lrange $lines [expr {$index + 1}] end]]
set stream [open $::env(STANDALONE_OUT) w]
puts -nonewline $stream [join $lines "\n"]
close $stream
puts "sdc_standalone: wrote $::env(STANDALONE_OUT)"
