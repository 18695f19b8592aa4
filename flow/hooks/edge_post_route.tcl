# Seam nets after detailed routing

# Keep the routed database ahead of the flow's check for unrouted nets
write_db $::env(RESULTS_DIR)/5_2_route_unchecked.odb

# Wire each seam net whose port lies on its tile pin
#
# The port is drawn exactly over the tile's pin, so the router has nothing to
# join and leaves the net without a wire. A short segment inside the overlap
# of the two shapes gives the net its wire.
set block [ord::get_db_block]
set wired 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" || [$net getWire] != "NULL" } {
    continue
  }
  if { [$net getBTermCount] != 1 || [$net getITermCount] != 1 } {
    continue
  }
  set bterm [lindex [$net getBTerms] 0]
  set iterm [lindex [$net getITerms] 0]
  if { ![[[$iterm getInst] getMaster] isBlock] } {
    continue
  }
  set port_box [[lindex [$bterm getBPins] 0] getBBox]
  set port_layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  set pin_box [$iterm getBBox]
  set x0 [expr { max([$port_box xMin], [$pin_box xMin]) }]
  set x1 [expr { min([$port_box xMax], [$pin_box xMax]) }]
  set y0 [expr { max([$port_box yMin], [$pin_box yMin]) }]
  set y1 [expr { min([$port_box yMax], [$pin_box yMax]) }]
  if { $x1 <= $x0 || $y1 <= $y0 } {
    continue
  }
  set x [expr { ($x0 + $x1) / 2 }]
  set wire [odb::dbWire_create $net]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $port_layer ROUTED
  $encoder addPoint $x $y0
  $encoder addPoint $x $y1
  $encoder end
  odb::delete_dbWireEncoder $encoder
  incr wired
}
puts "Seam nets wired on their pins: $wired"
design_is_routed -verbose
