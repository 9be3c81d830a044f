# ==============================================================================
# port_skew.tcl : later clocks for the registers that capture input ports
# ==============================================================================

# A port budget counts from the mean late clock arrival of its domain, and
# the register that captures the port takes its early arrival, 5% below its
# late one, with no reconvergence credit between the two. A capture register
# clocked at the mean therefore loses about 30 ps against the budget, and
# one clocked earlier loses more. Run H's worst endpoints were the allowance
# registers of port 2, captured from ing2_valid 190 um from its pin
# (release-run record of 2026-12-27, section 7).
#
# Each register whose setup from an input port misses, or stands within
# cts_port_skew_need of missing, gets a later clock: a chain of buffers
# ahead of its clock pin, shared by the registers of one leaf net. The
# delay stays within
# - the latest arrival of the domain plus cts_port_skew_over, less
#   cts_port_skew_margin: the tree's latest arrivals lie 30 ps under the
#   insertion limit of 350 ps at SS, and routing added 13.5 ps to them in
#   run H;
# - the setup slack of the paths that the register launches, less the margin;
# - the hold slack at its data pin at the fast corner, less the margin.
# Runs after the tree and before the repair, with the tree marked as built.
# Sets port_skew_buffers to the number of buffers placed.

proc port_skew_arrival { pin } {
  return [get_property $pin arrival_max_rise]
}

# Latest clock arrival over the register clock pins of a domain
proc port_skew_latest { clock } {
  set worst 0.0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [port_skew_arrival $pin]
    if { $arrival ne "" && $arrival > $worst } {
      set worst $arrival
    }
  }
  if { $worst <= 0.0 } {
    error "port_skew: no clock arrival for $clock"
  }
  return $worst
}

# Worst setup slack of the paths that a register launches
proc port_skew_launch_slack { inst } {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if { $slack ne "" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc port_skew { report_file } {
  global cts_port_skew_cell cts_port_skew_need cts_port_skew_margin cts_port_skew_over \
    cts_port_skew_chain cts_port_skew_stage port_skew_buffers
  set block [ord::get_db_block]
  set report [open $report_file w]
  set port_skew_buffers 0
  puts $report [format "Before: setup slow %.1f ps, hold fast %.1f ps" \
    [sta::worst_slack -scene slow -max] [sta::worst_slack -scene fast -min]]

  # Latest arrival of each domain over its register clock pins
  set latest [dict create]
  set domain_of [dict create]
  foreach clock {fab_clk clu_clk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
      dict set domain_of [get_full_name $pin] $clock
    }
    dict set latest $clock [port_skew_latest $clock]
    puts $report [format "Latest arrival %s: %.1f ps" $clock [dict get $latest $clock]]
  }

  # Endpoints of paths from input ports within the need of missing setup
  set paths [find_timing_paths -from [all_inputs] -path_delay max -scenes slow \
               -group_path_count 100000 -endpoint_path_count 1 -slack_max $cts_port_skew_need]
  # The paths are read before any other query, which can free them
  set ends {}
  set seen [dict create]
  foreach path $paths {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if { ![dict exists $seen $name] } {
      dict set seen $name 1
      lappend ends [list $name [get_property $path slack]]
    }
  }
  set paths {}
  set groups [dict create]
  puts $report [format "%-48s %7s %7s %7s %7s %7s %7s" Endpoint Slack Arrival Room Launch Hold Allowed]
  foreach end $ends {
    lassign $end name slack
    set pin [get_pins $name]
    # Scan inputs are timed in shift, where the port budget is 500 ps of a
    # 100 ns period
    if { [get_property $pin lib_pin_name] in {SI SE} } {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set inst_name [get_full_name $cell]
    set clock_pin "$inst_name/CLK"
    if { ![dict exists $domain_of $clock_pin] } {
      puts $report [format "%-48s %7.1f  not a register of a fast domain" $name $slack]
      continue
    }
    set clock [dict get $domain_of $clock_pin]
    set ck [get_pins $clock_pin]
    set arrival [port_skew_arrival $ck]
    set room [expr {[dict get $latest $clock] + $cts_port_skew_over - $arrival - $cts_port_skew_margin}]
    set launch [expr {[port_skew_launch_slack $cell] - $cts_port_skew_margin}]
    set hold [expr {[get_property $pin slack_min] - $cts_port_skew_margin}]
    set allowed [expr {min($room, $launch, $hold)}]
    puts $report [format "%-48s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" $name $slack $arrival $room \
      $launch $hold $allowed]
    if { $allowed < $cts_port_skew_stage / 2 } {
      continue
    }
    set need [expr {$cts_port_skew_need - $slack}]
    set driver [[[sta::sta_to_db_pin $ck] getNet] getName]
    dict lappend groups $driver [list $ck [expr {min($need, $allowed)}] $allowed]
  }

  # One chain a leaf net, as long as its tightest register allows. Each
  # stage adds a buffer to every chain still short of its target, and the
  # parasitics are estimated once a stage.
  set chains {}
  set index 0
  dict for {leaf members} $groups {
    set target 0.0
    set limit 1e9
    set pins {}
    set xs 0
    set ys 0
    foreach member $members {
      lassign $member ck want allowed
      set target [expr {max($target, $want)}]
      set limit [expr {min($limit, $allowed)}]
      lappend pins $ck
      lassign [[[sta::sta_to_db_pin $ck] getInst] getLocation] x y
      incr xs $x
      incr ys $y
    }
    set count [llength $pins]
    set location [list [micron [expr {$xs / $count}]] [micron [expr {$ys / $count}]]]
    set first [lindex $pins 0]
    # leaf, pins, location, target, limit, arrival before, buffers, delay, open
    lappend chains [list $leaf $pins $location [expr {min($target, $limit)}] $limit \
                      [port_skew_arrival $first] {} 0.0 1]
    incr index
  }
  for {set stage 1} {$stage <= $cts_port_skew_chain} {incr stage} {
    set added 0
    for {set i 0} {$i < [llength $chains]} {incr i} {
      lassign [lindex $chains $i] leaf pins location target limit before names delay open
      if { !$open } {
        continue
      }
      set name clkbuf_skew_${i}_$stage
      insert_buffer -buffer_cell $cts_port_skew_cell -load_pins $pins -location $location \
        -buffer_name $name -net_name clknet_skew_${i}_$stage
      # The buffer takes the name given, or that name with a number
      set driver [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput]
      if { $driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $cts_port_skew_cell
           || ![string match $name* [[$driver getInst] getName]] } {
        error "port_skew: no $cts_port_skew_cell named $name drives [get_full_name [lindex $pins 0]]"
      }
      lappend names [[$driver getInst] getName]
      lset chains $i 6 $names
      incr added
    }
    if { $added == 0 } {
      break
    }
    estimate_parasitics -placement
    # A chain past its limit loses its last buffer, whose loads go back to
    # its input net, and is closed; one within half a stage of its target
    # is closed
    set undone 0
    for {set i 0} {$i < [llength $chains]} {incr i} {
      lassign [lindex $chains $i] leaf pins location target limit before names delay open
      if { !$open } {
        continue
      }
      set delay [expr {[port_skew_arrival [lindex $pins 0]] - $before}]
      if { $delay > $limit } {
        puts $report [format "Leaf %-44s stage %d gave %5.1f ps, over its limit of %5.1f" \
          $leaf $stage $delay $limit]
        set inst [$block findInst [lindex $names end]]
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
        set names [lrange $names 0 end-1]
        set open 0
        incr undone
      } elseif { $delay >= $target - $cts_port_skew_stage / 2 } {
        set open 0
      }
      lset chains $i [list $leaf $pins $location $target $limit $before $names $delay $open]
    }
    if { $undone > 0 } {
      estimate_parasitics -placement
    }
  }
  foreach chain $chains {
    lassign $chain leaf pins location target limit before names delay open
    set delay [expr {[port_skew_arrival [lindex $pins 0]] - $before}]
    incr port_skew_buffers [llength $names]
    puts $report [format "Leaf %-44s %3d registers, want %5.1f, limit %5.1f, %d buffers, %5.1f ps later" \
      $leaf [llength $pins] $target $limit [llength $names] $delay]
  }

  puts $report [format "After: setup slow %.1f ps, hold fast %.1f ps, %d buffers" \
    [sta::worst_slack -scene slow -max] [sta::worst_slack -scene fast -min] $port_skew_buffers]
  foreach clock {fab_clk clu_clk} {
    puts $report [format "Latest arrival %s after: %.1f ps" $clock [port_skew_latest $clock]]
  }
  close $report
}
