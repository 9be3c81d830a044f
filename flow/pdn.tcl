# ==============================================================================
# pdn.tcl : power grid from M1 rails to M7 supply pins
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage floorplan

# ==============================================================================
# Supply nets
# ==============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Standard cell grid
# ==============================================================================

# M7 straps are the block's supply pins; the grid follows the core polygon,
# so nothing is drawn in the notch.
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Stock via arrays between M6 and M7 break the cut spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m67_cut_pitch

# ==============================================================================
# Macro grid
# ==============================================================================

# M5 straps cross the M4 supply pins of every macro and meet the core M6
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo [list $pdn_halo $pdn_halo $pdn_halo $pdn_halo]
add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing $m5_spacing -pitch $macro_m5_pitch -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# Few core straps cross the small macros (tags 6 um tall, FIFOs 6 to 8 um
# wide), so their own M6 straps take the current straight up to the M7
# straps. Without them a tag macro beside the south edge read 17 mV at SS.
# The pitch of those straps is set per master (small_macro_m6_pitch), one
# grid for each pitch.
set masters_of_pitch [dict create]
foreach {master pitch} $small_macro_m6_pitch {
  dict lappend masters_of_pitch $pitch $master
}
set grid_index 0
dict for {pitch masters} $masters_of_pitch {
  set grid small_macros_[incr grid_index]
  define_pdn_grid -name $grid -voltage_domains CORE -macro -cells $masters \
    -orient {R0 R180 MX MY} -halo [list $pdn_halo $pdn_halo $pdn_halo $pdn_halo]
  add_pdn_stripe -grid $grid -layer M5 -width $m5_width -spacing $m5_spacing -pitch $macro_m5_pitch -offset 0.5
  add_pdn_stripe -grid $grid -layer M6 -width $m6_width -spacing $m6_spacing -pitch $pitch -offset 0.3
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch $m67_cut_pitch
}

pdngen

# ==============================================================================
# Pins clear of the straps
# ==============================================================================

# The pins are spread on the track grid before the grid exists, and the M5
# straps run to the core's edge, which along the notch's lower edge is the
# die's. Three stash_data pins of run F lay on strap ends there, and the
# sign-off's trace of the GDS found them shorted to VDD (hub-route record of
# 2026-12-26). A pin that touches or comes within the layer's spacing of a
# supply shape on its own layer moves along its edge to the nearest track
# that is clear of supply shapes and of the other pins.
proc clear_pins_of_straps { } {
  set block [ord::get_db_block]
  set supply [dict create]
  foreach net [$block getNets] {
    if { ![$net isSpecial] || [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          continue
        }
        dict lappend supply [[$box getTechLayer] getName] \
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set pins [dict create]
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend pins [[$box getTechLayer] getName] \
          [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set moved 0
  set moved_boxes {}
  dict for {layer_name boxes} $pins {
    if { ![dict exists $supply $layer_name] } {
      continue
    }
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set space [$layer getSpacing]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set blocked [dict get $supply $layer_name]
    foreach pin $boxes {
      lassign $pin name x1 y1 x2 y2
      set others $moved_boxes
      foreach other $boxes {
        if { [lindex $other 0] ne $name } {
          lappend others [lrange $other 1 4]
        }
      }
      set found 0
      for {set k 0} {$k <= 40 && !$found} {incr k} {
        foreach shift [lsort -unique [list [expr {$k * $step}] [expr {-$k * $step}]]] {
          set dx [expr {$vertical ? $shift : 0}]
          set dy [expr {$vertical ? 0 : $shift}]
          set box [list [expr {$x1 + $dx}] [expr {$y1 + $dy}] [expr {$x2 + $dx}] [expr {$y2 + $dy}]]
          if { ![box_near $box $blocked $space] && ![box_near $box $others $space] } {
            set found 1
            break
          }
        }
      }
      if { !$found } {
        error "pin $name: no track clear of the supply shapes within 40 tracks"
      }
      if { $shift != 0 } {
        lassign $box nx1 ny1 nx2 ny2
        place_pin -pin_name $name -layer $layer_name \
          -location [list [micron [expr {($nx1 + $nx2) / 2}]] [micron [expr {($ny1 + $ny2) / 2}]]] \
          -pin_size [list [micron [expr {$nx2 - $nx1}]] [micron [expr {$ny2 - $ny1}]]] -placed_status
        puts "Pin $name moved [micron $shift] um along its edge, clear of the supply shapes on $layer_name"
        lappend moved_boxes $box
        incr moved
      }
    }
  }
  return $moved
}

# True when box comes within space of any of boxes
proc box_near { box boxes space } {
  lassign $box x1 y1 x2 y2
  foreach other $boxes {
    lassign $other ox1 oy1 ox2 oy2
    if { $x1 < $ox2 + $space && $ox1 < $x2 + $space && $y1 < $oy2 + $space && $oy1 < $y2 + $space } {
      return 1
    }
  }
  return 0
}

set moved_pins [clear_pins_of_straps]
puts "$moved_pins pins moved clear of the supply shapes"

# ==============================================================================
# Checks
# ==============================================================================

set report [open $report_dir/pdn.txt w]
set unconnected {}
foreach net {VDD VSS} {
  set status [catch {check_power_grid -net $net -error_file $report_dir/pdn_$net.rpt} message]
  puts $report [format "%-4s %s" $net [expr {$status ? "FAIL $message" : "connected"}]]
  if { $status } {
    lappend unconnected $net
  }
}
close $report
if { [llength $unconnected] > 0 } {
  error "power grid not connected on $unconnected, see $report_dir/pdn_*.rpt"
}

save_stage pdn
