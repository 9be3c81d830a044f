# ==============================================================================
# eco_launch.tcl : earlier launch clocks in the ECO
# ==============================================================================

# After run J's third ECO round the eight endpoints that still missed setup
# were all launched by one register, gen_port[1].u_ing.head_line[1]_reg,
# clocked 322.3 ps late on a leaf of fab_clk's tap 8, while its capture
# registers could take no later clock without raising the domain's skew.
# A leaf net of another tap, 7 um from it, arrives about 21 ps earlier; its
# own inputs had 55 ps of setup slack and its output 44 ps of hold slack.
#
# A register that launches a path missing setup at SS moves its clock pin
# to a leaf net nearby that arrives earlier, when
# - the leaf's driver is a buffer within max_distance um of the register,
#   and the leaf comes from the same source as its own (traced back through
#   buffers to the first other cell: the same clock gate or clock mux), so
#   that the register sees the same clock;
# - the setup slack at its data inputs and the hold slack at its outputs
#   each stay the margin above the gain.
# The leaf that gives the most gain within those bounds is taken; the
# arrivals are read again on estimates, and a move whose gain exceeds its
# bound goes back. The procedure edits the repair session's database ahead
# of repair_timing; the route step routes again every net whose pins
# changed. Returns the number of registers moved.

# The first non-buffer output pin behind a clock net, as inst/pin
proc launch_source { net } {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return "port:[$net getName]"
    }
    set inst [$driver getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
    if { $net eq "NULL" } {
      return ""
    }
  }
  return ""
}

proc launch_pin_arrival { iterm } {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_property [get_pins $name] arrival_max_rise]
}

# Worst slack of a register's pins of one direction, setup or hold
proc launch_worst { cell direction kind } {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction==$direction"] {
    if { [get_property $pin lib_pin_name] eq "CLK" } {
      continue
    }
    set slack [get_property $pin [expr {$kind eq "setup" ? "slack_max" : "slack_min"}]]
    if { $slack ne "" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc earlier_launch_clocks { margin max_distance min_gain nets_file report_file } {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set report [open $report_file w]
  puts $report [format "Before: setup slow %.1f ps (TNS %.1f), hold fast %.1f ps" \
    [sta::worst_slack -scene slow -max] [sta::total_negative_slack -scene slow -max] \
    [sta::worst_slack -scene fast -min]]

  # Start pins of the failing paths with their worst slack, read
  # before any other query, which can free the paths
  set starts [dict create]
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0.0] {
    set name [get_full_name [get_property $path startpoint]]
    set slack [get_property $path slack]
    if { ![dict exists $starts $name] || $slack < [dict get $starts $name] } {
      dict set starts $name $slack
    }
  }

  # Leaf nets of the clock trees: driver location, source and arrival
  set leaves {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    lappend leaves [list $net [[$driver getInst] getLocation] [launch_pin_arrival $driver]]
  }

  puts $report [format "%-48s %7s %7s %7s %7s  %s" Register Slack Arrival Allowed Gain Leaf]
  set moves {}
  set done [dict create]
  dict for {start slack} $starts {
    # The startpoint is the register's output pin
    set start_pin [get_pins -quiet $start]
    if { [llength $start_pin] != 1 } {
      continue
    }
    set cell [get_cells -of_objects $start_pin]
    set name "[get_full_name $cell]/CLK"
    set pin [get_pins -quiet $name]
    if { [llength $pin] != 1 || [dict exists $done $name] } {
      continue
    }
    dict set done $name 1
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set current [$iterm getNet]
    set source [launch_source $current]
    if { $source eq "" } {
      continue
    }
    set arrival [skew_arrival $pin]
    set current_driver [$current getFirstOutput]
    # The wire from the leaf's driver to the pin, taken as the same on the
    # new leaf
    set wire [expr {$arrival - [launch_pin_arrival $current_driver]}]
    set allowed [expr {min([launch_worst $cell input setup], [launch_worst $cell output hold]) - $margin}]
    lassign [$inst getLocation] rx ry
    set best ""
    set best_gain 0.0
    foreach leaf $leaves {
      lassign $leaf net location driver_arrival
      if { $net eq $current } {
        continue
      }
      lassign $location x y
      if { (abs($x - $rx) + abs($y - $ry)) / double($dbu) > $max_distance } {
        continue
      }
      set gain [expr {$arrival - $driver_arrival - $wire}]
      if { $gain > $best_gain && $gain <= $allowed && [launch_source $net] eq $source } {
        set best $net
        set best_gain $gain
      }
    }
    if { $best eq "" || $best_gain < $min_gain } {
      puts $report [format "%-48s %7.1f %7.1f %7.1f %7s  %s" $name $slack $arrival $allowed - "none"]
      continue
    }
    $iterm disconnect
    $iterm connect $best
    lappend moves [list $name $slack $arrival $allowed $current $best]
  }
  uplevel #0 [list estimate_changed_nets $nets_file]

  set moved 0
  foreach move $moves {
    lassign $move name slack arrival allowed from to
    set gain [expr {$arrival - [skew_arrival [get_pins $name]]}]
    set verdict moved
    if { $gain > $allowed || $gain <= 0.0 } {
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      $iterm disconnect
      $iterm connect $from
      set verdict "moved back"
    } else {
      incr moved
    }
    puts $report [format "%-48s %7.1f %7.1f %7.1f %7.1f  %s %s" $name $slack $arrival $allowed $gain \
                    [$to getName] $verdict]
  }
  if { $moved < [llength $moves] } {
    uplevel #0 [list estimate_changed_nets $nets_file]
  }
  puts $report [format "After: setup slow %.1f ps (TNS %.1f), hold fast %.1f ps, %d registers moved" \
    [sta::worst_slack -scene slow -max] [sta::total_negative_slack -scene slow -max] \
    [sta::worst_slack -scene fast -min] $moved]
  close $report
  return $moved
}
