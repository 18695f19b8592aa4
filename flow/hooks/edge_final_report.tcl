# Top final report setup

# Take the seam nets' short wires off again. Each lies inside both the port
# and the tile pin, which stops extraction (ODB-0420), and the two shapes
# join the net without it.
set count 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getWire] == "NULL" || [$net getBTermCount] != 1 || [$net getITermCount] != 1 } {
    continue
  }
  if { ![[[[lindex [$net getITerms] 0] getInst] getMaster] isBlock] } {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr count
}
puts "Seam net wires taken off: $count"

# Give M8 and M9 the extraction rules' resistance
#
# The platform gives the two mesh layers none, which stops the flow's drop
# analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
