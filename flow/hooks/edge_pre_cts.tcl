# Top clock tree preparation

source [file join [file dirname [info script]] tree_setup.tcl]

# Take the memories off the clock before the tree is built
#
# The tree builder puts memories and tiles on one macro tree, which clocks
# the memories far from their own registers. Each memory joins the register
# tree after the build, on the leaf net of the nearest of its own wrapper's
# falling-edge registers, which launch its inputs half a cycle ahead.
set ::irl_memory_clocks {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeregfile_64x64" } {
    continue
  }
  # Pick the register nearest the write clock pin for both clock pins, which
  # the route's clock delay buffers drive together
  set pin [$inst findITerm wclk]
  set net [$pin getNet]
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  set best 0
  set wrapper [string range [$inst getName] 0 end-[string length u_macro]]
  foreach sink [$net getITerms] {
    set other [$sink getInst]
    if { ![regexp {^(SDFL|DFFL)} [[$other getMaster] getName]]
         || [string first $wrapper [$other getName]] != 0 } {
      continue
    }
    lassign [$sink getAvgXY] found x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $nearest eq "" || $distance < $best } {
      set nearest $other
      set best $distance
    }
  }
  if { $nearest eq "" } {
    error "no register shares the clock of [$inst getName]/wclk"
  }
  foreach pin_name {wclk rclk} {
    lappend ::irl_memory_clocks [list $inst $pin_name $nearest]
    [$inst findITerm $pin_name] disconnect
  }
}
puts "Memory clock pins taken off the clock: [llength $::irl_memory_clocks]"

# Trunks from the clock muxes to one tap a column
source [file join [file dirname [info script]] edge_clock_trunk.tcl]
