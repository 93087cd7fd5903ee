# Clock region tables for the documents

foreach name {REGIONS_SLOW REGIONS_FAST REGIONS_RUN REGIONS_TARGET REGIONS_CLOCKING_DOC REGIONS_INTEGRATION_DOC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set run $::env(REGIONS_RUN)

# Read one corner's table into a dict of row label to value, and check that
# it names the run
proc read_corner {path} {
  if {![file isfile $path]} {
    error "missing $path"
  }
  set stream [open $path]
  set lines [split [read $stream] "\n"]
  close $stream
  if {![regexp {^# Clock latency by region, .*, run (\S+)$} [lindex $lines 0] -> named]} {
    error "$path does not begin with the table's title line"
  }
  if {$named ne $::run} {
    error "$path was measured as run $named, not $::run; remove it to measure again"
  }
  set rows {}
  foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line "\t"]
    if {[llength $fields] != 2} {
      error "unread line in $path: $line"
    }
    dict set rows [lindex $fields 0] [lindex $fields 1]
  }
  return $rows
}
set table(slow) [read_corner $::env(REGIONS_SLOW)]
set table(fast) [read_corner $::env(REGIONS_FAST)]
puts "clock_regions_doc: [dict size $table(slow)] rows at slow, [dict size $table(fast)] at fast, run $run"
array set used {}

# Give a row's value at a corner, parsed by a pattern into a list of the
# pattern's groups
proc value {corner label pattern} {
  if {![dict exists $::table($corner) $label]} {
    error "no row '$label' in the $corner table"
  }
  set text [dict get $::table($corner) $label]
  set groups [regexp -inline -- $pattern $text]
  if {![llength $groups]} {
    error "row '$label' of the $corner table reads '$text', not $pattern"
  }
  set ::used($label) 1
  return [lrange $groups 1 end]
}

set number {-?[0-9]+\.[0-9]+}
set range_pattern "^($number) to ($number), spread ($number), (\\d+) sinks"

# Give a range row as text at both corners, and its sink count
proc range_cells {label} {
  set cells {}
  foreach corner {slow fast} {
    lassign [value $corner $label $::range_pattern] low high spread count
    lappend cells "$low to $high"
  }
  return [list {*}$cells $count]
}

source [file join [file dirname [info script]] .. common rst_table.tcl]

# Write a count with its thousands separated
proc commas {count} {
  while {[regsub {^(\d+)(\d{3})} $count {\1,\2} count]} {}
  return $count
}

# Write a subsection title
proc title {stream text} {
  puts $stream $text
  puts $stream [string repeat ~ [string length $text]]
  puts $stream ""
}

set partitions {u_partition0 u_partition1 u_partition2 u_partition3}
set clocks {core_clk adc_clk link_clk hclk}

# Collect the regions, port to leaves
set region_rows {}
set single "^($number)( |$)"
foreach {label text} {
  "core_clk port to root" "``core_clk`` port to root (port buffer output)"
} {
  lappend region_rows [list $text {*}[lmap corner {slow fast} { lindex [value $corner $label $single] 0 }]]
}
foreach partition [concat $partitions top] {
  set label "core_clk root to regional gate output, $partition"
  set name [expr {$partition eq "top" ? "top" : "``$partition``"}]
  lappend region_rows [list "root to regional gate output, $name" \
    {*}[lmap corner {slow fast} { lindex [value $corner $label $single] 0 }]]
}
foreach partition $partitions {
  lappend region_rows [list "regional gate to partition pin, ``$partition``" \
    {*}[lmap corner {slow fast} { lindex [value $corner "core_clk regional gate to partition pin, $partition" $single] 0 }]]
}
foreach partition $partitions {
  lassign [range_cells "core_clk partition pin to leaves, $partition"] slow fast count
  lappend region_rows [list "partition pin to leaves, ``$partition`` ([commas $count])" $slow $fast]
}
foreach {label text} {
  "core_clk regional gate to leaves, top, no local gate" "top's gate to leaves, no local gate"
  "core_clk regional gate to leaves, top, behind local gates" "top's gate to leaves, behind local gates"
  "core_clk root to leaves, top tap, ungated" "root to leaves, top's taps, ungated"
  "core_clk root to leaves, top tap, behind local gates" "root to leaves, top's taps, behind local gates"
} {
  lassign [range_cells $label] slow fast count
  lappend region_rows [list "$text ([commas $count])" $slow $fast]
}
lappend region_rows [list "``adc_clk`` port to root (port buffer output)" \
  {*}[lmap corner {slow fast} { lindex [value $corner "adc_clk port to root" $single] 0 }]]
foreach partition $partitions {
  lappend region_rows [list "root to partition pin, ``$partition``" \
    {*}[lmap corner {slow fast} { lindex [value $corner "adc_clk root to partition pin, $partition" $single] 0 }]]
}
foreach partition $partitions {
  lassign [range_cells "adc_clk partition pin to leaves, $partition"] slow fast count
  lappend region_rows [list "partition pin to leaves, ``$partition`` ([commas $count])" $slow $fast]
}
lassign [range_cells "adc_clk root to leaves, top"] slow fast count
lappend region_rows [list "root to leaves, top ([commas $count])" $slow $fast]
foreach clock {link_clk hclk} {
  foreach {suffix text} {ungated ungated "behind local gates" "behind local gates"} {
    lassign [range_cells "$clock port to leaves, $suffix"] slow fast count
    lappend region_rows [list "``$clock`` port to leaves, $text ([commas $count])" $slow $fast]
  }
}

# Collect insertion and skew of each domain
set insertion_rows {}
set latency_rows {}
foreach clock $clocks {
  set cells {}
  set ranges {}
  foreach corner {slow fast} {
    lassign [value $corner "$clock insertion" "$::range_pattern, (\\d+) SRAM pins"] low high spread count srams
    lappend cells "$low to $high, $spread"
    lappend ranges "$low to $high"
  }
  lappend insertion_rows [list "``$clock``" {*}$cells [expr {$srams ? "[commas $count] ($srams SRAM pins)" : [commas $count]}]]
  lappend latency_rows [list "``$clock``" {*}$ranges]
}

# Collect the trunk arrivals at the partition pins
set trunk_rows {}
foreach clock {core_clk adc_clk} {
  set cells {}
  foreach corner {slow fast} {
    lassign [value $corner "$clock trunk arrivals at the partition pins" \
      "^($number) ($number) ($number) ($number), spread ($number)$"] first second third fourth spread
    lappend cells "$first, $second, $third, $fourth (spread [format %.0f [expr {1000 * $spread}]] ps)"
  }
  lappend trunk_rows [list "``$clock``" {*}$cells]
}

# Collect the partition's own insertion and skew over the four placements
set budget_rows {}
foreach clock {core_clk adc_clk} {
  set cells {}
  set agree 0.0
  foreach corner {slow fast} {
    lassign [value $corner "$clock partition insertion, lowest and highest of the four placements" \
      "^($number) to ($number), ($number) to ($number)$"] low_min low_max high_min high_max
    set skews [value $corner "$clock partition skew, each placement" "^($number) ($number) ($number) ($number)$"]
    lappend cells [format "%s to %s, %.3f" $low_min $high_max [tcl::mathfunc::max {*}$skews]]
    set agree [expr {max($agree, $low_max - $low_min, $high_max - $high_min)}]
  }
  lappend budget_rows [list "``$clock``" {*}$cells [format "%.0f ps" [expr {1000 * $agree}]]]
}

# Collect the regional enables' timing at each corner
set enable_rows {}
foreach corner {slow fast} {
  lappend enable_rows [list [expr {$corner eq "slow" ? "slow, max RC" : "fast, min RC"}] "" "" "" "" ""]
  foreach partition [concat $partitions top] {
    lassign [value $corner "enable of the regional gate, $partition" \
      "^register clock ($number), enable ($number), gate clock ($number), setup slack ($number), hold slack ($number) "] \
      register enable gate setup hold
    lappend enable_rows [list [expr {$partition eq "top" ? "top" : "``$partition``"}] $register $enable $gate $setup $hold]
  }
}

# Collect the gated flop counts, which do not depend on the corner
set gated_rows {}
foreach {label text} [list "core_clk flops behind a gate, u_partition0" "each partition" \
  "core_clk flops behind a gate, top" top "core_clk flops behind a gate" block] {
  set counts [lmap corner {slow fast} { value $corner $label "^(\\d+) of (\\d+)(, $::number%)?$" }]
  if {[lindex $counts 0] ne [lindex $counts 1]} {
    error "$label differs between the corners: [join $counts { against }]"
  }
  lassign [lindex $counts 0] gated all
  set cell [format "%s of %s" [commas $gated] [commas $all]]
  if {$text eq "block"} {
    append cell [format " (%.1f%%)" [expr {100.0 * $gated / $all}]]
  }
  lappend gated_rows [list $text $cell]
}
foreach partition [lrange $partitions 1 end] {
  set first [value slow "core_clk flops behind a gate, u_partition0" {^(\d+) of (\d+)$}]
  foreach corner {slow fast} {
    if {[value $corner "core_clk flops behind a gate, $partition" {^(\d+) of (\d+)$}] ne $first} {
      error "$partition has other gated flop counts than u_partition0"
    }
  }
}

# Check that every row went into a table
foreach corner {slow fast} {
  foreach label [dict keys $table($corner)] {
    if {![info exists used($label)]} {
      error "row '$label' of the $corner table is in no document table"
    }
  }
}

# Write the clocking tables
set header ".. Generated by flow/checks/clock_regions_doc.tcl from the clock regions of run $run.\n   Run make $::env(REGIONS_TARGET) CLOCK_REGIONS_RUN=$run to write it again."
set stream [open $::env(REGIONS_CLOCKING_DOC).part w]
puts $stream "$header\n"
title $stream Regions
puts $stream "Latency of each region in ns, run $run. A range runs from the earliest to the latest sink of\
  the region, and the count in brackets is its flop and SRAM clock pins."
puts $stream ""
rst_table $stream {region "slow, max RC" "fast, min RC"} $region_rows
title $stream "Insertion and skew"
puts $stream "Insertion from the clock port and skew of each domain over every flop and SRAM clock pin, in ns,\
  run $run."
puts $stream ""
rst_table $stream {clock "slow, max RC" "fast, min RC" sinks} $insertion_rows
title $stream "Trunk arrivals and the partition budget"
puts $stream "Clock arrivals at the four partition pins in ns, ``u_partition0`` first, run $run."
puts $stream ""
rst_table $stream {clock "slow, max RC" "fast, min RC"} $trunk_rows
puts $stream "The partition's own insertion and skew in ns, from its clock pin to its registers, over its four\
  placements, and how far the four placements differ, run $run."
puts $stream ""
rst_table $stream {clock "slow, max RC" "fast, min RC" "placements differ by"} $budget_rows
title $stream "Regional enables"
puts $stream "Arrivals and slack in ns at each regional gate's enable, against the gate's own clock, run $run."
puts $stream ""
rst_table $stream {gate "register clock" "enable at gate" "gate clock" "setup slack" "hold slack"} $enable_rows
title $stream "Gated flops"
puts $stream "``core_clk`` flops behind a regional or local gate, the same at both corners, run $run."
puts $stream ""
rst_table $stream {region "gated flops"} $gated_rows
close $stream
file rename -force $::env(REGIONS_CLOCKING_DOC).part $::env(REGIONS_CLOCKING_DOC)
puts "clock_regions_doc: wrote $::env(REGIONS_CLOCKING_DOC)"

# Write the integration notes' latency table
set stream [open $::env(REGIONS_INTEGRATION_DOC).part w]
puts $stream "$header\n"
puts $stream "Latency in ns from the clock port to the block's flop and SRAM clock pins, each port driven by a\
  ``sg13g2_buf_4``, run $run."
puts $stream ""
rst_table $stream {clock "slow, max RC" "fast, min RC"} $latency_rows
close $stream
file rename -force $::env(REGIONS_INTEGRATION_DOC).part $::env(REGIONS_INTEGRATION_DOC)
puts "clock_regions_doc: wrote $::env(REGIONS_INTEGRATION_DOC)"
