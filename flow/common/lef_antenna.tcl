# Antenna areas on an abstract LEF's pins

foreach name {ANTENNA_ODB ANTENNA_LEF ANTENNA_CELL_LEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "lef_antenna: FAIL $name is not set"
    exit 1
  }
}

# Read the gate and diffusion areas of every macro pin in the cell LEFs.
# A pin that states an area on several layers keeps the largest, since the
# layer only says from where the area counts.
foreach path $::env(ANTENNA_CELL_LEFS) {
  if {![file isfile $path]} {
    puts "lef_antenna: FAIL missing $path"
    exit 1
  }
  set stream [open $path]
  set macro ""
  set pin ""
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      set pin ""
    } elseif {$macro ne "" && [regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      dict set pins $macro $pin {gate 0.0 diff 0.0 stated 0}
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind value]} {
      set key [string tolower $kind]
      set old [dict get $pins $macro $pin $key]
      dict set pins $macro $pin $key [expr {max($old, $value)}]
      dict set pins $macro $pin stated 1
    }
  }
  close $stream
  puts "lef_antenna: read [file tail $path]"
}

# Sum the areas on each signal pin's net: the gates that the net reaches
# and the diffusion of every diode and driver on it
read_db $::env(ANTENNA_ODB)
set block [ord::get_db_block]
set areas {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set gate 0.0
  set diff 0.0
  set net [$bterm getNet]
  set iterms [expr {$net eq "NULL" ? {} : [$net getITerms]}]
  foreach iterm $iterms {
    set master [[[$iterm getInst] getMaster] getName]
    set name [[$iterm getMTerm] getName]
    if {![dict exists $pins $master $name]} {
      puts "lef_antenna: FAIL [$bterm getName] reaches $master/$name, which no cell LEF holds"
      exit 1
    }
    set pin [dict get $pins $master $name]
    if {[$iterm getIoType] eq "INPUT" && ![dict get $pin stated]} {
      puts "lef_antenna: FAIL [$bterm getName] reaches $master/$name, whose LEF states no antenna area"
      exit 1
    }
    set gate [expr {$gate + [dict get $pin gate]}]
    set diff [expr {$diff + [dict get $pin diff]}]
  }
  if {[$bterm getIoType] eq "OUTPUT" && $diff <= 0.0} {
    puts "lef_antenna: FAIL the output [$bterm getName] has no driver with a diffusion area"
    exit 1
  }
  dict set areas [$bterm getName] [list [$bterm getIoType] $gate $diff [llength $iterms]]
}

# Add the statements to each pin of the abstract, after its USE line. An
# input states its gate area even where that is zero, so that every input
# says what it holds. Diffusion is stated where there is some.
set stream [open $::env(ANTENNA_LEF)]
set lines [split [read $stream] "\n"]
close $stream
if {[llength [lsearch -all -regexp $lines {^\s*ANTENNA}]]} {
  puts "lef_antenna: FAIL $::env(ANTENNA_LEF) already has antenna statements"
  exit 1
}
set written {}
set output {}
set pin ""
foreach line $lines {
  lappend output $line
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
  if {$pin eq "" || ![regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} continue
  if {$use in {POWER GROUND}} {
    set pin ""
    continue
  }
  if {![dict exists $areas $pin]} {
    puts "lef_antenna: FAIL the LEF pin $pin is no signal pin of the database"
    exit 1
  }
  lassign [dict get $areas $pin] direction gate diff
  if {$diff > 0.0} {
    lappend output [format "    ANTENNADIFFAREA %.4f ;" $diff]
  }
  if {$direction ne "OUTPUT" || $gate > 0.0} {
    lappend output "    ANTENNAMODEL OXIDE1 ;"
    lappend output [format "      ANTENNAGATEAREA %.4f ;" $gate]
  }
  lappend written $pin
  set pin ""
}
set missing [lmap name [dict keys $areas] { if {$name in $written} continue; set name }]
if {[llength $missing]} {
  puts "lef_antenna: FAIL [llength $missing] signal pins not found in the LEF, first [lindex $missing 0]"
  exit 1
}

# Replace the LEF
set stream [open $::env(ANTENNA_LEF).part w]
puts -nonewline $stream [join $output "\n"]
close $stream
file rename -force $::env(ANTENNA_LEF).part $::env(ANTENNA_LEF)

# Report the totals and the pins that reach no gate
set inputs 0
set bare {}
set diodes 0
dict for {name item} $areas {
  lassign $item direction gate diff
  if {$direction eq "OUTPUT"} continue
  incr inputs
  if {$gate == 0.0} { lappend bare $name }
  if {$diff > 0.0} { incr diodes }
}
puts "lef_antenna: [llength $written] signal pins in $::env(ANTENNA_LEF), $inputs inputs ($diodes with diffusion),\
  [expr {[llength $written] - $inputs}] outputs"
if {[llength $bare]} {
  puts "lef_antenna: [llength $bare] inputs reach no gate: [join [lsort -dictionary $bare] { }]"
}
