# Link edge, for the flow

# Clocks, with the scan clock behind the muxes
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
create_clock -name tck -period 40000 [get_ports tck]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
# The clock muxes pass either the scan clock or the functional clocks, never both, so they are not timed together.
set_clock_groups -logically_exclusive -group scan_clk -group {core_clk ring_clk tck}

source [file join [file dirname [info script]] .. common.tcl]

source /opt/signoff/sdc.tcl

source [file join [file dirname [info script]] functional.tcl]

# Scan pins, with the enable left free so that shift paths get hold repair
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 3000 [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# The functional clocks run only with scan_en at 0, and a scan flop takes SI
# only while its SE pin (which follows scan_en) is high, so the core clock's
# paths into its own registers' SI pins are false; crossings keep their
# bounds, and the scan clock's shift paths keep their checks.
set scan_inputs [get_pins -quiet -of_objects [all_registers -cells -clock core_clk] -filter "name == SI"]
if { [llength $scan_inputs] } {
    # The core clock never shifts: cut its own paths into the SI pins of its registers.
    set_false_path -from [get_clocks core_clk] -to $scan_inputs
}

# Scan mode is set before the clocks start and never changes while they run.
set_false_path -from [get_ports scan_mode]
