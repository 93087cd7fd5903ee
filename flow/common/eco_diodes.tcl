# Antenna diodes at macro pins, on a routed database
#
# The kit's antenna deck, read per layer with only the diffusion that joins
# a net at or below that layer counted as a diode (make antenna-strict),
# found on both levels of run sign_03 gates that the flow's antenna repair
# and the kit's own deck pass:
# - gates inside the SRAMs behind their input pins, where the route runs
#   140 to 190 um on Metal3 to Metal5 before its driver joins: cumulative
#   ratios of 201 to 248 against 200 at 16 gates of the top's SRAMs, and
#   205.6 to 225.0 at 5 gates of the partition's state memories;
# - the top's buffers beside two partition outputs, where the partition's
#   own route reaches its pin from above, so that the top's gate sees the
#   partition's Metal4 before its driver (429.7).
# OpenROAD's repair reads the SRAMs' and the partition's abstracts, which
# do not show that connectivity. So this step puts an sg13g2_antennanp
# beside every input pin of each SRAM and, where the level holds
# partitions, beside every cell input that a partition output drives. It
# runs after the ECO's pin buffers, so that a buffered pin gets its diode
# on its new net. The caller legalizes the new cells and reroutes their
# nets.

set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  puts "eco_diodes: FAIL no sg13g2_antennanp in the library"
  exit 1
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set diode_count 0

proc eco_diode_at {net x y} {
  global diode_master diode_count
  set block [ord::get_db_block]
  set diode [odb::dbInst_create $block $diode_master "eco_diode_$diode_count"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diode_count
  return $diode
}

# Every SRAM input pin with a net, beside the pin just outside the macro's
# edge that holds it
set sram_diodes 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "cmp_partition"} continue
  set edge [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] ni {SIGNAL CLOCK}} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps [list [expr {$x - [$edge xMin]}] [expr {[$edge xMax] - $x}] \
      [expr {$y - [$edge yMin]}] [expr {[$edge yMax] - $y}]]
    set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
    set step [expr {round(1.0 * $dbu)}]
    switch $side {
      0 { set x [expr {[$edge xMin] - $step - round(1.44 * $dbu)}] }
      1 { set x [expr {[$edge xMax] + $step}] }
      2 { set y [expr {[$edge yMin] - $step - round(3.78 * $dbu)}] }
      3 { set y [expr {[$edge yMax] + $step}] }
    }
    eco_diode_at [$iterm getNet] $x $y
    incr sram_diodes
  }
}

# Every top cell input on a net that a partition output drives, beside the
# cell
set partition_diodes 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "cmp_partition"} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL"} continue
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      set cell [$sink getInst]
      if {[[$cell getMaster] isBlock]} continue
      if {[[$cell getMaster] getName] eq "sg13g2_antennanp"} continue
      set box [$cell getBBox]
      eco_diode_at $net [$box xMax] [$box yMin]
      incr partition_diodes
    }
  }
}
puts "eco_diodes: $sram_diodes diodes at SRAM inputs, $partition_diodes at cells that partition outputs drive"
