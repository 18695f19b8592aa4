# Second top ECO: the tile pin lines tuned on the routed ECO's extraction
#
# The first ECO (edge_eco.tcl) tuned the lines with the nets that it had
# built itself unextracted: reading the extraction again over the
# global-route estimate left them with no wire at all. Routed, the end
# tiles' new lines came out about 150 ps late (tile 0 flops +201.7 ps after
# the mean at the slow corner, +106.9 ps at the fast corner; seam hold
# -176.2 ps) and the lines of tiles 3 and 4 about 45 ps early (seam setup
# -63.1 ps). Here, on the routed ECO and its own extraction:
#
# - the tiles listed in ECO_TAPS go back on their taps, as in the fifth
#   pass, where a line from high on the trunk, which needs three repeaters
#   to reach them, cannot come as close to the window even with the
#   smallest delay cells; a tap buffer that the first ECO removed is made
#   again where it stood;
# - every other line is tuned again by swapping its delay cells;
# - only the nets that changed are routed again, on an incremental global
#   route.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)

read_db $::env(ECO_BASE)/6_final.odb
read_spef -corner slow $::env(ECO_BASE)/6_final.spef
read_spef -corner fast $::env(ECO_BASE)/6_final.spef
set block [ord::get_db_block]
read_sdc $::env(ECO_BASE)/6_final.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
report_worst_slack -max
report_worst_slack -min

source [file join [file dirname [info script]] edge_tile_pin_lines.tcl]
puts "ECO: tile pin lines found: [pin_lines_find]"
pin_lines_report

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set touched {}
proc eco_note_nets { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      lappend ::touched $net
    }
  }
}

# Put the end tiles back on their taps
#
# ECO_TAPS lists, for each pin, the tile's index, the pin, its tap as the
# fifth pass had it (core_trunk_0_0_0_1 and its ring twin beside tile 0,
# core_trunk_1_1_1_1 and its twin beside tile 7), the tap's input net and
# the tap's place in um. A tap that the first ECO removed, since it fed only
# the pin, is made again there; the legalizer then finds it a free site.
remove_fillers
set units [$block getDbUnitsPerMicron]
foreach {tile_index pin_name tap_name tap_input tap_x tap_y} $::env(ECO_TAPS) {
  set tile ""
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "irl_tile"
         && [string map {\\ ""} [$inst getName]] eq "g_link\[$tile_index\].u_tile" } {
      set tile $inst
    }
  }
  if { $tile eq "" } {
    error "no tile $tile_index"
  }
  set domain [expr { $pin_name eq "core_clk" ? "core" : "ring" }]
  set line tile_${domain}_line_$tile_index
  set pin_iterm [$tile findITerm $pin_name]
  set tap [$block findInst $tap_name]
  if { $tap eq "NULL" } {
    set input [$block findNet $tap_input]
    if { $input eq "NULL" } {
      error "no net $tap_input for $tap_name"
    }
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] $tap_name]
    $tap setLocation [expr { round($tap_x * $units) }] [expr { round($tap_y * $units) }]
    $tap setOrient MX
    $tap setPlacementStatus PLACED
    [$tap findITerm A] connect $input
    set tap_net [odb::dbNet_create $block ${tap_name}_net]
    $tap_net setSigType CLOCK
    [$tap findITerm Y] connect $tap_net
    lappend touched $input
    puts "ECO: $tap_name made again on $tap_input"
  }
  set tap_net [[$tap findITerm Y] getNet]

  # Take the line out, from its source buffer to its pin buffer
  set line_cells {}
  foreach inst [$block getInsts] {
    if { [string match ${line}_* [$inst getName]] } {
      lappend line_cells $inst
    }
  }
  foreach inst $line_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![string match ${line}_net* [$net getName]] } {
        lappend touched $net
      }
    }
  }
  $pin_iterm disconnect
  $pin_iterm connect $tap_net
  lappend touched $tap_net
  foreach inst $line_cells {
    odb::dbInst_destroy $inst
  }
  set removed 0
  foreach net [$block getNets] {
    if { [string match ${line}_net* [$net getName]] } {
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "ECO: [$tile getName]/$pin_name back on $tap_name; [llength $line_cells] line cells and $removed nets removed"
}
puts "ECO: tile pin lines found: [pin_lines_find]"

# Tune the remaining lines on the extraction
set windows [dict create]
foreach corner {slow fast} {
  dict set windows $corner [lmap value $::env(EDGE_PIN_WINDOW_[string toupper $corner]) { expr { $value * 1e-12 } }]
}
# Windows of single tiles (ECO_LINE_WINDOWS: the tile's index, then the
# low and high offset at the slow corner and at the fast corner in ps), for
# a layout whose tiles differ in their pins' own spread
set tile_windows [dict create]
if { [info exists ::env(ECO_LINE_WINDOWS)] } {
  foreach {index slow_low slow_high fast_low fast_high} $::env(ECO_LINE_WINDOWS) {
    dict set tile_windows $index [dict create \
      slow [list [expr { $slow_low * 1e-12 }] [expr { $slow_high * 1e-12 }]] \
      fast [list [expr { $fast_low * 1e-12 }] [expr { $fast_high * 1e-12 }]]]
  }
}
for { set round 0 } { $round < 3 } { incr round } {
  foreach domain {core ring} {
    puts "ECO: $domain lines, round [expr { $round + 1 }]: [pin_lines_tune $domain $windows $tile_windows] delay cells swapped"
  }
}
pin_lines_report
report_worst_slack -max
report_worst_slack -min

# Note the nets of every swapped cell
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName] } {
    eco_note_nets $inst
  } elseif { ![dict exists $masters $name] } {
    eco_note_nets $inst
  }
}
set touched [lsort -unique $touched]
puts "ECO: [llength $touched] nets changed"

# Legalize the new and swapped cells only
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
       && [dict get $masters $name] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the changed nets again: globally, then in detail
global_route -start_incremental
foreach net $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
# An incremental route can stop on pins of nets it did not touch (DRT-1231,
# seen in the tile's ECO); every signal wire is then removed and the whole
# top routed again on its guides.
if { [catch { detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_lines_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
                -verbose 1 {*}$route_args } message] } {
  puts "ECO: the incremental route stopped ($message); routing every net again"
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  pin_access
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_lines_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -verbose 1 {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_lines_antennas.log
if { ![design_is_routed] } {
  error "the ECO left unrouted nets"
}

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the patched top as the fill stage of this variant
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_BASE)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_BASE)/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
