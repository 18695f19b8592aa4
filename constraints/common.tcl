# Shared timing settings

# Derate every cell and net for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Margin every clock
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Derate the retry memories, which have only a typical view
if {[llength [get_lib_cells -quiet */fakeregfile_64x64]]} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]
}

# Drive every input from a mid-size buffer
# A block's timing views leave its clock ports undriven, because the model
# would count that driver into every arc and hide hold at the top.
if {[info exists ::irl_views] && $::irl_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Load the outputs, the seam tracks with the stitched wire
set_load 5 [all_outputs]
set_load 20 [get_ports seam_tx_track*]
