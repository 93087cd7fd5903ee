# Placed top netlist and estimated parasitics

foreach name {CHECKS_PLACED_ODB CHECKS_PLACED_LIBS CHECKS_PLACED_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "placed_top: $name is not set"
  }
}
foreach path [concat $::env(CHECKS_PLACED_ODB) $::env(CHECKS_PLACED_LIBS)] {
  if {![file isfile $path]} {
    error "placed_top: missing input $path"
  }
}

# Read the placed top over the partition's abstract
foreach lib $::env(CHECKS_PLACED_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECKS_PLACED_ODB)

# Write the netlist and the placement estimate of its wires
set out $::env(CHECKS_PLACED_OUT)
write_verilog $out/iquique_cmp.v
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement -spef_file $out/iquique_cmp.spef
puts "placed_top: wrote $out/iquique_cmp.v and $out/iquique_cmp.spef from $::env(CHECKS_PLACED_ODB)"
