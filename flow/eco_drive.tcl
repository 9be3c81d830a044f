# ==============================================================================
# eco_drive.tcl : buffers beside weak drivers of long nets in the ECO
# ==============================================================================

# In run I's first ECO round the worst setup paths, from port 1's head
# registers to bank 5's input registers, crossed a 112 um net from an
# OAI21x1, the largest OAI21 of the library: 25.6 fF of routed wire, 70.9 ps
# for the gate, 284.6 ps of slew and 90.6 ps for the BUFx10 behind it. Its
# slew stays under the limit, so repair_design leaves it; the driver cannot
# be sized up; and the rebuffering of the repair, on the Steiner estimates
# of the nets that it had changed, put its buffer at the far end of the
# next net instead.
#
# Each net on a path that misses setup at SS whose driver is a cell of
# drive strength max_drive or less and whose farthest load lies min_length
# um or more from it (Manhattan distance between cell origins) takes a
# buffer beside its driver, which then drives every load. The driver's own
# slack is read before the buffer and after it, once the command given as
# estimate has estimated the changed nets; a buffer that leaves the driver
# worse is taken out again. The procedure edits the session's database
# ahead of repair_timing. Its cells and nets are named from the prefix: in
# the ECO it is the ECO prefix (eco_drive_ROUND), so that the route step
# finds them as added cells. Returns the number of buffers kept.

# The drive strength in an ASAP7 cell name: x1, x2, x4f, or xp33 for 0.33.
# Returns an empty string for a name without one.
proc drive_strength { master } {
  if { ![regexp {x(p?)([0-9]+)f?_ASAP7} $master -> fraction number] } {
    return ""
  }
  if { $fraction eq "p" } {
    return [expr {double("0.$number")}]
  }
  return [expr {double($number)}]
}

# Takes a buffer out, its loads back on its input net. The tree stage's
# skew_insert (clock_skew.tcl) does the same inline; it stays apart, since a
# change to that file builds the trees again.
proc drive_remove_buffer { inst } {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] ne $inst } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc buffer_weak_drivers { cell max_drive min_length max_endpoints estimate report_file prefix } {
  set block [ord::get_db_block]
  set report [open $report_file w]
  puts $report [format "Before: setup slow %.1f ps (TNS %.1f), hold fast %.1f ps" \
    [sta::worst_slack -scene slow -max] [sta::total_negative_slack -scene slow -max] \
    [sta::worst_slack -scene fast -min]]

  # Driver pins of the failing paths, read before any other query, which
  # can free the paths
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count $max_endpoints \
               -endpoint_path_count 1 -slack_max 0.0]
  set drivers {}
  set seen [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      if { ![dict exists $seen $name] } {
        dict set seen $name 1
        lappend drivers $name
      }
    }
  }
  puts $report "[llength $paths] failing endpoints, [llength $drivers] pins on their paths"

  # Candidates: a weak standard cell driving a long signal net
  set candidates {}
  foreach name $drivers {
    set pin [get_pins -quiet $name]
    if { [llength $pin] != 1 || [get_property $pin direction] ne "output" } {
      continue
    }
    set dpin [sta::sta_to_db_pin $pin]
    set dinst [$dpin getInst]
    set master [$dinst getMaster]
    if { [$master isBlock] } {
      continue
    }
    set strength [drive_strength [$master getName]]
    if { $strength eq "" || $strength > $max_drive } {
      continue
    }
    set net [$dpin getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 } {
      continue
    }
    lassign [$dinst getLocation] dx dy
    set far 0.0
    foreach iterm [$net getITerms] {
      if { $iterm eq $dpin || ![$iterm isInputSignal] } {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set far [expr {max($far, [micron [expr {abs($x - $dx) + abs($y - $dy)}]])}]
    }
    if { $far < $min_length } {
      continue
    }
    lappend candidates [list $name [$net getName] [$master getName] $far \
                          [get_property $pin slack_max] [micron $dx] [micron $dy]]
  }

  # One buffer beside each driver, taking every load
  set inserted {}
  set index 0
  foreach candidate $candidates {
    lassign $candidate name net_name master far before x y
    set net [get_nets -of_objects [get_pins $name]]
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if { [llength $loads] == 0 } {
      continue
    }
    incr index
    set buffer ${prefix}_${index}_
    insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
      -buffer_name $buffer -net_name ${prefix}_net_${index}_
    set driver [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput]
    if { $driver eq "NULL" || ![string match $buffer* [[$driver getInst] getName]] } {
      error "buffer_weak_drivers: no buffer named $buffer drives [get_full_name [lindex $loads 0]]"
    }
    lappend inserted [list {*}$candidate [[$driver getInst] getName] [llength $loads]]
  }
  uplevel #0 $estimate

  # A buffer that leaves its driver's slack worse goes
  set kept 0
  set removed 0
  puts $report [format "%-44s %-22s %6s %5s %8s %8s  %s" Driver Cell "Far um" Loads \
                  "Before" "After" Buffer]
  foreach entry $inserted {
    lassign $entry name net_name master far before x y buffer loads
    set after [get_property [get_pins $name] slack_max]
    set verdict kept
    if { $after < $before } {
      drive_remove_buffer [$block findInst $buffer]
      set verdict removed
      incr removed
    } else {
      incr kept
    }
    puts $report [format "%-44s %-22s %6.1f %5d %8.1f %8.1f  %s %s" $name $master $far $loads \
                    $before $after $buffer $verdict]
  }
  if { $removed > 0 } {
    uplevel #0 $estimate
  }
  puts $report [format "After: setup slow %.1f ps (TNS %.1f), hold fast %.1f ps, %d buffers kept, %d removed" \
    [sta::worst_slack -scene slow -max] [sta::total_negative_slack -scene slow -max] \
    [sta::worst_slack -scene fast -min] $kept $removed]
  close $report
  return $kept
}
