# Release the seam flops for legalization

source [file join [file dirname [info script]] seam_flops.tcl]

# Keep them where they are but let resizing and the tree builder use them
set count 0
foreach flop [seam_flops] {
  set inst [lindex $flop 0]
  if { [$inst getPlacementStatus] == "FIRM" } {
    $inst setPlacementStatus PLACED
    incr count
  }
}
puts "Seam flops released: $count"

# Stitch the scan chains by placement
source [file join [file dirname [info script]] .. scan scan_stitch.tcl]
