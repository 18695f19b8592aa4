# Link edge, functional mode

# Clocks
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
create_clock -name tck -period 40000 [get_ports tck]

source [file join [file dirname [info script]] .. common.tcl]

# Hold scan off, and the scan inputs low, as in every functional mode
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_in*]

# Scan inputs
#
# A scan flop takes SI only while its SE pin is high, and every SE pin of
# this level follows scan_en through buffers (scripts/checks/scan_chains.py,
# chains:enables), which this mode holds at 0. The flops' views check SI
# against the clock whatever SE is, so the core clock's own checks into the
# SI pins of its registers are cut here; crossings into SI pins keep their
# bounds, and the shift mode times every SI pin. A netlist before scan
# insertion has no scan flop.
# The pins that only the core clock's registers reach are cut with -to
# alone, which cuts the same paths there and keeps the timer fast
# (scan_inputs.tcl). The other SI pins of the core clock's registers are the
# 32 that the tiles' scan outputs drive, and each tile's chains end on ring
# clock registers, so no core clock path reaches them (flow/probes/
# scan_inputs_mixed.tcl): their ring clock crossings keep their bounds and
# need no cut.
source [file join [file dirname [info script]] scan_inputs.tcl]
lassign [core_clock_scan_inputs] own_scan_inputs mixed_scan_inputs
if { [llength $own_scan_inputs] } {
    # This mode holds scan_en at 0, which every SE pin follows: cut the SI checks that only the core clock reaches.
    set_false_path -to $own_scan_inputs
}

source /opt/signoff/sdc.tcl

source [file join [file dirname [info script]] functional.tcl]

# Chain ends
#
# Nothing samples them outside scan mode, so the outside share is a nominal
# 100 ps.
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 100 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
