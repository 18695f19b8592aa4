# Seam flops at their pins

# Walk from a seam port through buffers and inverters to its flop
proc seam_flop_of_port { bterm } {
  set net [$bterm getNet]
  set output [expr { [$bterm getIoType] == "OUTPUT" }]
  for { set depth 0 } { $depth < 4 && $net != "NULL" } { incr depth } {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { $output && ![$iterm isOutputSignal] } {
        continue
      }
      if { !$output && ![$iterm isInputSignal] } {
        continue
      }
      if { [regexp {^(DFF|SDF)} $master] } {
        return $inst
      }
      if { [regexp {^(BUF|INV|HB)} $master] } {
        foreach other [$inst getITerms] {
          if { $output && [$other isInputSignal] } {
            set next [$other getNet]
          } elseif { !$output && [$other isOutputSignal] } {
            set next [$other getNet]
          }
        }
      }
    }
    set net $next
  }
  return "NULL"
}

# Collect each seam flop with the centre of its pin
proc seam_flops { } {
  set flops {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { ![regexp {^seam_(tx|rx)_track} [$bterm getName]] } {
      continue
    }
    set inst [seam_flop_of_port $bterm]
    if { $inst == "NULL" } {
      utl::error FLW 901 "No flop found behind [$bterm getName]"
    }
    set box [$bterm getBBox]
    lappend flops [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] [$bterm getName]]
  }
  return $flops
}

# Deal the flops of one half over the bottom rows in pin order
#
# Flop i goes to row i mod n, so the flops of a row stand n pin pitches
# apart, and n is the least count that leaves a share of each row free
# for the port buffers.
proc place_seam_half { flops x_lo x_hi rows fill } {
  set block [ord::get_db_block]
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set flops [lsort -integer -index 1 $flops]
  set count [llength $flops]
  set width 0
  foreach flop $flops {
    set width [expr { max($width, [[[lindex $flop 0] getMaster] getWidth]) }]
  }
  set pin_pitch [expr { double([lindex $flops end 1] - [lindex $flops 0 1]) / ($count - 1) }]
  set row_count [expr { int(ceil($width / ($pin_pitch * $fill))) }]
  set rows [lrange $rows 0 [expr { $row_count - 1 }]]

  # Note the cells already in those rows (taps and endcaps)
  set taken {}
  foreach row $rows {
    set box [$row getBBox]
    set spans {}
    foreach inst [$block getInsts] {
      if { ![$inst isPlaced] } {
        continue
      }
      set ibox [$inst getBBox]
      if { [$ibox yMin] < [$box yMax] && [$ibox yMax] > [$box yMin] } {
        lappend spans [list [$ibox xMin] [$ibox xMax]]
      }
    }
    lappend taken [lsort -integer -index 0 $spans]
  }

  set site_origin [[[lindex $rows 0] getBBox] xMin]
  set next_free [lrepeat $row_count $x_lo]
  set index 0
  foreach flop $flops {
    lassign $flop inst pin_x
    set master_width [[$inst getMaster] getWidth]
    set target [expr { min(max($pin_x - $master_width / 2, $x_lo), $x_hi - $master_width) }]
    set placed 0
    for { set k 0 } { $k < $row_count && !$placed } { incr k } {
      set r [expr { ($index + $k) % $row_count }]
      set floor [lindex $next_free $r]
      set x [expr { max($target, $floor) }]
      set x [expr { $site_origin + int(ceil(double($x - $site_origin) / $site_width)) * $site_width }]
      foreach span [lindex $taken $r] {
        lassign $span lo hi
        if { $x < $hi && $x + $master_width > $lo } {
          # Step over the tap, or back in front of it where that is nearer and free
          set after [expr { $site_origin + int(ceil(double($hi - $site_origin) / $site_width)) * $site_width }]
          set before [expr { $site_origin + int(floor(double($lo - $master_width - $site_origin) / $site_width)) * $site_width }]
          if { $before >= $floor && ($x - $before < $after - $x || $after + $master_width > $x_hi) } {
            set x $before
          } else {
            set x $after
          }
        }
      }
      if { $x + $master_width > $x_hi } {
        continue
      }
      set row [lindex $rows $r]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      lset next_free $r [expr { $x + $master_width }]
      set placed 1
    }
    if { !$placed } {
      utl::error FLW 902 "No room for seam flop [$inst getName]"
    }
    incr index
  }
  return $row_count
}
