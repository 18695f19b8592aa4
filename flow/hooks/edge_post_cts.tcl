# Top timing repair on the built tree

# Hang each memory on the leaf net of its nearest register
foreach entry $::irl_memory_clocks {
  lassign $entry inst pin_name flop
  set leaf [[$flop findITerm CLK] getNet]
  [$inst findITerm $pin_name] connect $leaf
}
puts "Memory clock pins joined to register leaves: [llength $::irl_memory_clocks]"

source [file join [file dirname [info script]] repair_after_tree.tcl]
