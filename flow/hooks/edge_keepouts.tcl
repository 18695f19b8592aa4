# Keep logic out of the row of tiles

# Remove the rows of the tile band, channels and margins included, so that
# the top's cells and taps stay above the tiles
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "irl_tile" } {
    set band [expr { max($band, [[$inst getBBox] yMax]) }]
  }
}
set removed 0
foreach row [$block getRows] {
  if { [[$row getBBox] yMin] < $band } {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "Removed $removed rows up to [format %.3f [expr { double($band) / $dbu }]] um"
