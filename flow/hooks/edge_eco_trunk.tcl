# Top ECO: the clock trunk's nets on the upper layers
#
# The seam window record (runs/edge_seam_window.rst) found that at the slow
# corner the 5% OCV on the long clock paths of the mean register (about
# 757 ps) and of the tile pins (about 530 ps) takes the window that the
# seam budget leaves. The trunk spends about 445 ps from the clock pin to a
# column's tap, seven BUFx24 stages of 60 to 80 ps, each driving about
# 100 um of wire that the router put on M4 and M5 (20.3 and 19.3 ohm/um
# against 11.9 and 12.5 ohm/um on M6 and M7, by the kit's layer RC). A
# probe that scaled those nets' extracted R by 0.6 and C by 0.8 widened the
# setup-plus-hold sum of every tile's seam inputs at the slow corner by 17
# to 28 ps (runs/edge_trunk_layers.rst).
#
# Here the nets that the trunk, the tile pin lines and the column delay
# buffers drive lose their wires and are routed globally on ECO_TRUNK_LAYERS
# (M6-M7) alone; every net is then routed again in detail on its guides.
# No cell moves. The tile pin lines are left as they are: they can only be
# tuned on this variant's own extraction.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)

read_db $::env(ECO_BASE)/6_final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# The nets to raise: those driven by a trunk buffer, a tile pin line or a
# column delay buffer
set prefixes {core_trunk ring_trunk tap_trunk tile_core_line tile_ring_line column_delay}
set raised {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set driver [[$iterm getInst] getName]
    foreach prefix $prefixes {
      if { [string match ${prefix}* $driver] } {
        lappend raised $net
        break
      }
    }
  }
}
set raised [lsort -unique $raised]

# A net that reaches a block's pin keeps its wire: the tile's clock pins
# are on M5 under its M6 obstruction, where a raised route has no way
# down. So does a net spanning less than ECO_TRUNK_SPAN: three column
# delay buffers side by side leave too few upper tracks over their pins (a
# global route probe with every such net raised kept overflow in 0.57 um
# cells at the delay buffers of two columns).
set kept 0
set short 0
set nets {}
foreach net $raised {
  set block_pin 0
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      set block_pin 1
    }
  }
  # Span of the net's pins
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron]) }]
  if { $block_pin } {
    incr kept
  } elseif { $span < $::env(ECO_TRUNK_SPAN) } {
    incr short
  } else {
    lappend nets $net
  }
}
set raised $nets
puts "ECO: $kept trunk nets to a block pin and $short spanning under $::env(ECO_TRUNK_SPAN) um keep their wires"
if { [llength $raised] < 50 } {
  error "only [llength $raised] trunk nets found"
}

puts "ECO: [llength $raised] trunk nets to raise"

foreach net $raised {
  $net setSigType CLOCK
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

# Global route of the unwired nets on the raised layers
#
# With no constraints read, the global router counts no clock net (GRT-0019
# "Found 0 clock nets" on the first try), so the clock range alone does not
# reach these nets. Every other net keeps its wire and is not routed again,
# so the signal range is raised too for this route.
source $::env(FASTROUTE_TCL)
lassign [split $::env(ECO_TRUNK_LAYERS) -] low high
set_routing_layers -signal $::env(ECO_TRUNK_LAYERS) -clock $::env(ECO_TRUNK_LAYERS)
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/6_eco_trunk_congestion.rpt -verbose

# Every raised net needs its guides' length on the raised layers; below
# them it keeps only the stacks down to its pins
set low_level [[$tech findLayer $low] getRoutingLevel]
set units [$block getDbUnitsPerMicron]
set unguided {}
set high_length 0.0
set low_length 0.0
foreach net $raised {
  set guides [$net getGuides]
  if { [$net getTermCount] > 1 && [llength $guides] == 0 } {
    lappend unguided [$net getName]
  }
  foreach guide $guides {
    set box [$guide getBox]
    set length [expr { max([$box dx], [$box dy]) / double($units) }]
    if { [[$guide getLayer] getRoutingLevel] >= $low_level } {
      set high_length [expr { $high_length + $length }]
    } else {
      set low_length [expr { $low_length + $length }]
    }
  }
}
puts [format "ECO: guides of the trunk nets: %.0f um on %s, %.0f um below (pin access)" $high_length $::env(ECO_TRUNK_LAYERS) $low_length]
if { [llength $unguided] } {
  error "[llength $unguided] nets without a global route, first [lrange $unguided 0 4]"
}
if { $high_length < 4 * $low_length } {
  error "the global route did not raise the trunk nets: [format %.0f $high_length] um of guides on $::env(ECO_TRUNK_LAYERS), [format %.0f $low_length] um below"
}

# Keep the raised nets' guides
set saved {}
foreach net $raised {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend saved [list $net [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
}

# A detailed route of the raised nets alone, every other wire kept, found
# no way from six of their buffers' pins up to M6 through the wires around
# them (DRT-0255, first try). So every other signal net loses its wire too
# and is routed globally on the flow's layers, the raised nets take back
# their own guides, and the whole top is routed in detail on its guides
# with fresh pin access, as the sizing ECOs' route of every net.
set cleared 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "ECO: wires of $cleared other nets removed"
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/6_eco_trunk_congestion_all.rpt -verbose
foreach net $raised {
  $net clearGuides
}
foreach entry $saved {
  lassign $entry net layer via x0 y0 x1 y1 congested term jumper
  set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
  $guide setIsConnectedToTerm $term
  $guide setIsJumper $jumper
}
puts "ECO: [llength $saved] guides of the raised nets put back"
set unguided 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getTermCount] > 1 && [llength [$net getGuides]] == 0 } {
    incr unguided
  }
}
if { $unguided > 0 } {
  error "$unguided nets have no guide for the route of every net"
}

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
pin_access
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_trunk_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -verbose 1 {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_trunk_antennas.log
if { ![design_is_routed] } {
  write_db $::env(RESULTS_DIR)/6_eco_unrouted.odb
  error "the ECO left unrouted nets (6_eco_unrouted.odb)"
}

# Fillers stay as they were: no cell moved
global_connect
check_placement

# Write the patched top as the fill stage of this variant
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_BASE)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_BASE)/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
