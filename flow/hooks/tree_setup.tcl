# Clock tree setup

# Estimate clock nets as M5 wire, where the tree is routed, instead of the
# platform's average of 51 ohm/um, so that the tree builder sizes for it.
set_wire_rc -clock -layer M5

# Drop the scan clocks for the build
#
# The tree builder stops on two clocks that share a net (CTS-0114). One tree
# serves both, and the constraints are read again once it is built.
foreach clock [get_clocks -quiet scan_*] {
  delete_clock $clock
}
