# ==============================================================================
# pins.tcl : pin placement by side
# ==============================================================================

proc ports_matching { patterns } {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# Clock and reset pins go to the middle of their side, nearest the tree
proc with_clock_in_middle { pins clock_pins } {
  return [linsert $pins [expr {[llength $pins] / 2}] {*}$clock_pins]
}

set west_pins  [with_clock_in_middle [ports_matching ing*] [ports_matching {fab_clk fab_rst_n}]]
set notch_pins [with_clock_in_middle [ports_matching {stash_* db_*}] [ports_matching {clu_clk clu_rst_n}]]
set south_pins [with_clock_in_middle [ports_matching {ahb_* scan_en scan_in* scan_out* test_mode occ_*}] \
                  [ports_matching scan_clk]]

set sided [dict create]
foreach pin [concat $west_pins $notch_pins $south_pins] {
  dict set sided $pin 1
}
set missing {}
foreach pin [ports_matching *] {
  if { ![dict exists $sided $pin] } {
    lappend missing $pin
  }
}
if { [llength $missing] > 0 } {
  error "ports with no side: $missing"
}

# ==============================================================================
# Spreading along edges
# ==============================================================================

# The pin placer works on the bounding box of the die and stops with a range
# error on the polygon, so pins are spread here in name order along each
# side's edges, on the track grid of M4 (upright edges) and M5 (flat edges).
proc on_track { value layer_name axis } {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if { $axis eq "y" } {
    set origins [$grid getGridY]
  } else {
    set origins [$grid getGridX]
  }
  set first [lindex $origins 0]
  set step [expr {[lindex $origins 1] - $first}]
  set target [dbu $value]
  return [micron [expr {$first + round(double($target - $first) / $step) * $step}]]
}

# Each edge is {x1 y1 x2 y2 inward}, inward being +1 or -1 across the edge
proc spread_pins { pins edges } {
  global pin_layer_hor pin_layer_ver
  set pin_depth 0.2
  set pin_width 0.024

  set path 0.0
  foreach edge $edges {
    lassign $edge x1 y1 x2 y2
    set path [expr {$path + abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  set step [expr {$path / ([llength $pins] + 1)}]

  set distance $step
  set edge_start 0.0
  set index 0
  foreach edge $edges {
    lassign $edge x1 y1 x2 y2 inward
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    while { $index < [llength $pins] && $distance <= $edge_start + $length } {
      set fraction [expr {($distance - $edge_start) / $length}]
      set pin [lindex $pins $index]
      if { $x1 == $x2 } {
        set y [on_track [expr {$y1 + $fraction * ($y2 - $y1)}] $pin_layer_hor y]
        place_pin -pin_name $pin -layer $pin_layer_hor \
          -location [list [expr {$x1 + $inward * $pin_depth / 2}] $y] \
          -pin_size [list $pin_depth $pin_width] -placed_status
      } else {
        set x [on_track [expr {$x1 + $fraction * ($x2 - $x1)}] $pin_layer_ver x]
        place_pin -pin_name $pin -layer $pin_layer_ver \
          -location [list $x [expr {$y1 + $inward * $pin_depth / 2}]] \
          -pin_size [list $pin_width $pin_depth] -placed_status
      }
      incr index
      set distance [expr {$distance + $step}]
    }
    set edge_start [expr {$edge_start + $length}]
  }
}

# ==============================================================================
# Sides
# ==============================================================================

# No pin stands behind a macro. West pins run up to the west-leg macros,
# notch pins come down the west leg's inner edge and turn east along the
# south leg, and south pins end at the south-leg macros.
set notch_high [expr {$west_bottom - $macro_halo}]
set notch_far  [expr {$core_right - $macro_halo}]
set south_end  [expr {$south_left - $macro_halo}]

spread_pins $west_pins [list [list 0 $core_margin 0 $notch_high 1]]
spread_pins $notch_pins [list \
  [list $leg $notch_high $leg [expr {$leg + $notch_pin_clearance}] -1] \
  [list [expr {$leg + $notch_pin_clearance}] $leg $notch_far $leg -1]]
spread_pins $south_pins [list [list $core_margin 0 $south_end 0 1]]
