# Table writer for the generated documents

# Write a reStructuredText table from a header and rows, each a list of cells
proc rst_table {stream header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  puts $stream $rule
  puts $stream [string trimright [join [lmap width $widths cell $header {format %-*s $width $cell}] "  "]]
  puts $stream $rule
  foreach row $rows {
    puts $stream [string trimright [join [lmap width $widths cell $row {format %-*s $width $cell}] "  "]]
  }
  puts $stream $rule
  puts $stream ""
}
