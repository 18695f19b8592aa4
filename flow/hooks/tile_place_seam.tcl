# Seam flops in the bottom rows

source [file join [file dirname [info script]] seam_flops.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr { ([$core xMin] + [$core xMax]) / 2 }]

# Sort the rows from the seam upward
set rows {}
foreach row [$block getRows] {
  lappend rows [list $row [[$row getBBox] yMin]]
}
set rows [lmap entry [lsort -integer -index 1 $rows] { lindex $entry 0 }]

# Split the flops by the half their pins are in
set west {}
set east {}
foreach flop [seam_flops] {
  if { [lindex $flop 1] < $middle } {
    lappend west $flop
  } else {
    lappend east $flop
  }
}

# Leave a third of each row free for the port buffers
set fill 0.65
set west_rows [place_seam_half $west [$core xMin] $middle $rows $fill]
set east_rows [place_seam_half $east $middle [$core xMax] $rows $fill]
puts "Seam flops: [llength $west] transmit in $west_rows rows, [llength $east] receive in $east_rows rows, fixed"
