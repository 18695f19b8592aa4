# Probe: each tile's clock pin against the top registers' mean arrival
# (the tile pin lines' report), on a variant's own extraction
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count 4
read_db $::env(PROBE_BASE)/6_final.odb
read_spef -corner slow $::env(PROBE_BASE)/6_final.spef
read_spef -corner fast $::env(PROBE_BASE)/6_final.spef
read_sdc $::env(PROBE_BASE)/6_final.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROBE_ROOT)/flow/hooks/edge_tile_pin_lines.tcl
puts "Tile pin lines found: [pin_lines_find]"
pin_lines_report
