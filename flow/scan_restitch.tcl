# ==============================================================================
# scan_restitch.tcl : scan chains restitched by clock arrival
# ==============================================================================

source [file join [file dirname [info script]] settings test.tcl]

set block [ord::get_db_block]

# ==============================================================================
# Chains as stitched after placement
# ==============================================================================

proc is_port { object } {
  return [string match *dbBTerm* $object]
}

proc has_loads { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return 1
    }
  }
  return 0
}

# Whether a net reaches the given port through buffers and nothing else.
# A repair buffer on the last flop's net can drive the scan output and
# functional loads together, and moving its input to another flop moved
# those loads with it (run G: 185 registers of a matcher read the wrong
# flop, and the gate-level simulation of the final netlist failed).
proc feeds_only_port { net port } {
  set found 0
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if { $bterm ne $port } {
        return 0
      }
      set found 1
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [[$inst findITerm Y] getNet] eq "NULL" } {
        return 0
      }
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  return $found
}

# Loads that a scan net reaches through buffers: SI pins, scan outputs and
# the buffers passed on the way
proc scan_net_loads { net } {
  set ends {}
  set buffers {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend ends $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] eq "SI" } {
        lappend ends $iterm
      } elseif { [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
        set output [[$inst findITerm Y] getNet]
        if { $output ne "NULL" } {
          lappend buffers $inst
          lappend nets $output
        }
      }
    }
  }
  return [list $ends $buffers]
}

set old_chains {}
set hop_buffers {}
set chain_heads {}
set chain_tails {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if { $port eq "NULL" || [$port getNet] eq "NULL" } {
    error "scan_in\[$index\] is not connected"
  }
  set net [$port getNet]
  set chain {}
  set head ""
  while { 1 } {
    lassign [scan_net_loads $net] ends buffers
    if { [llength $ends] != 1 } {
      error "chain $index forks or stops after [llength $chain] flops"
    }
    set end [lindex $ends 0]
    if { [is_port $end] } {
      if { [$end getName] ne "scan_out\[$index\]" } {
        error "chain $index ends on [$end getName]"
      }
      break
    }
    if { $head eq "" } {
      set head [$end getNet]
    } else {
      lappend hop_buffers {*}$buffers
    }
    set inst [$end getInst]
    lappend chain $inst
    set net [[$inst findITerm QN] getNet]
  }
  if { [llength $chain] == 0 } {
    error "chain $index is empty"
  }

  # The pin that carries the chain's last QN toward its scan output: the
  # port itself, or the input of a port buffer
  set tail ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] \
         || [[$inst findITerm Y] getNet] eq "NULL" } {
      continue
    }
    if { [feeds_only_port [[$inst findITerm Y] getNet] [$block findBTerm "scan_out\[$index\]"]] } {
      set tail $iterm
    }
  }
  if { $tail eq "" } {
    set tail [$block findBTerm "scan_out\[$index\]"]
  }
  lappend old_chains $chain
  lappend chain_heads $head
  lappend chain_tails $tail
}

# ==============================================================================
# Clock domain and leaf cluster of each flop
# ==============================================================================

# A functional clock reaches its flops through its controller's mux, whose
# fast leg (A1) leads back through the controller's gate to the clock port
proc clock_domain { net } {
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [string match u_occ_*.u_mux* [$inst getName]] } {
      set net [[$inst findITerm A1] getNet]
    } elseif { [regexp {^(BUF|HB|INV)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  error "clock net [$net getName] does not lead back to a clock port"
}

set domain_of_net [dict create]
set domain_chains [dict create]
set clusters [dict create]
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set domains {}
  foreach inst [lindex $old_chains $index] {
    set clock_net [[$inst findITerm CLK] getNet]
    set name [$clock_net getName]
    if { ![dict exists $domain_of_net $name] } {
      dict set domain_of_net $name [clock_domain $clock_net]
    }
    set domain [dict get $domain_of_net $name]
    lappend domains $domain
    dict lappend clusters $domain $name $inst
  }
  set domains [lsort -unique $domains]
  if { [llength $domains] != 1 } {
    error "chain $index spans the clocks $domains"
  }
  dict lappend domain_chains [lindex $domains 0] $index
}

# Arrival of a cluster: the mean of its clock pins' earliest arrivals, which
# are those of the fast corner
set flop_arrival [dict create]
foreach inst [concat {*}$old_chains] {
  set pin [get_pins [$inst getName]/CLK]
  dict set flop_arrival [$inst getName] [get_property $pin arrival_min_rise]
}

# ==============================================================================
# Order, latest cluster first
# ==============================================================================

# Each hop launches from a flop whose clock arrives no earlier than the
# capturing flop's, less the window, so its clock-to-output delay covers the
# hold time without delay cells. Among the clusters inside the window the
# nearest one follows, and inside a cluster the nearest flop. Where every
# cluster in the window lies beyond the reach, the window widens, up to the
# stretch. A long hop from a weak QN costs setup at 1 GHz in func and
# capture, which time SI too, where a hop a few picoseconds late costs one
# hold buffer. The first flop of a chain is among the latest of its domain,
# so its scan input needs hold buffers.
proc distance { first second } {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc nearest { from candidates } {
  set best ""
  foreach candidate $candidates {
    set length [distance $from $candidate]
    if { $best eq "" || $length < $best_length } {
      set best $candidate
      set best_length $length
    }
  }
  return $best
}

set reach [dbu $scan_hop_reach]
set new_chains [lrepeat $scan_chain_count {}]
set chain_domain [dict create]
set domain_mean [dict create]
dict for {domain members} $clusters {
  set pending {}
  foreach {net inst} $members {
    dict lappend pending $net $inst
  }
  set ranked {}
  dict for {net flops} $pending {
    set sum 0.0
    foreach inst $flops {
      set sum [expr {$sum + [dict get $flop_arrival [$inst getName]]}]
    }
    lappend ranked [list $net [expr {$sum / [llength $flops]}]]
  }
  set ranked [lsort -real -decreasing -index 1 $ranked]

  set order {}
  set last [lindex [dict get $pending [lindex $ranked 0 0]] 0]
  while { [llength $ranked] > 0 } {
    set latest [lindex $ranked 0 1]
    set limit $scan_arrival_window
    while { 1 } {
      set best ""
      foreach entry $ranked {
        if { [lindex $entry 1] < $latest - $limit } {
          break
        }
        set length [distance $last [nearest $last [dict get $pending [lindex $entry 0]]]]
        if { $best eq "" || $length < $best_length } {
          set best [lindex $entry 0]
          set best_length $length
        }
      }
      if { $best_length <= $reach || $limit >= $scan_arrival_stretch } {
        break
      }
      set limit [expr {$limit + $scan_arrival_window}]
    }
    set flops [dict get $pending $best]
    while { [llength $flops] > 0 } {
      set last [nearest $last $flops]
      lappend order $last
      set flops [lsearch -all -inline -not -exact $flops $last]
    }
    set ranked [lsearch -all -inline -not -index 0 -exact $ranked $best]
  }

  # Equal segments in the domain's own chain slots
  set sum 0.0
  foreach inst $order {
    set sum [expr {$sum + [dict get $flop_arrival [$inst getName]]}]
  }
  dict set domain_mean $domain [expr {$sum / [llength $order]}]
  set slots [lsort -integer [dict get $domain_chains $domain]]
  set size [expr {[llength $order] / [llength $slots]}]
  set longer [expr {[llength $order] % [llength $slots]}]
  set start 0
  foreach index $slots {
    set length [expr {$size + ([lsearch $slots $index] < $longer)}]
    set chain [lrange $order $start [expr {$start + $length - 1}]]
    lset new_chains $index $chain
    dict set chain_domain $index $domain
    incr start $length
  }
}

# ==============================================================================
# Stitching
# ==============================================================================

for {set index 0} {$index < $scan_chain_count} {incr index} {
  set previous [lindex $chain_heads $index]
  foreach inst [lindex $new_chains $index] {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set tail [lindex $chain_tails $index]
  set old_net [$tail getNet]
  $tail disconnect
  $tail connect $previous

  # A net that loses its scan output keeps no port name, since the netlist
  # writer would take it for the port bit itself
  if { [llength [$old_net getBTerms]] == 0 && [string match scan_out* [$old_net getName]] } {
    $old_net rename scan_restitch_tail_$index
  }
}

# Hold buffers of the old hops drive nothing once the chains are rewired.
# A buffer is taken out only once its loads are gone, so chains of them go
# from the load end.
set removed 0
set hop_names [dict create]
foreach inst $hop_buffers {
  dict set hop_names [$inst getName] 1
}
set pending [dict keys $hop_names]
while { [llength $pending] > 0 } {
  set next {}
  foreach name $pending {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if { $output ne "NULL" && [has_loads $output] } {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if { $output ne "NULL" } {
      odb::dbNet_destroy $output
    }
    incr removed
    set driver [$input getFirstOutput]
    if { $driver ne "NULL" && [dict exists $hop_names [[$driver getInst] getName]] } {
      lappend next [[$driver getInst] getName]
    }
  }
  set pending [lsort -unique $next]
}

# ==============================================================================
# Input port buffers
# ==============================================================================

# The flow buffers its ports before the chains are stitched, so each chain's
# first flop met its scan input port with no buffer between (nine ports met
# logic unbuffered on the first routed layout). Each scan input, and each
# input that case analysis kept from buffer_ports, now drives one buffer
# beside its pin.
estimate_parasitics -placement
puts "Input ports buffered: [buffer_input_ports $input_port_buffer]"

# Output port buffers
# The chains end on their scan output ports with no buffer, up to 229 um of
# wire from the last flop, and placement took some port buffers of the
# functional outputs 73 to 147 um from their pins. The timing models of the
# hand-off views carry no wire after the driver, so such a port read up to
# 14 ps early in them.
lassign [buffer_output_ports $input_port_buffer $output_port_reach] added moved
puts "Output port buffers: $added added, $moved moved to their pins"

# ==============================================================================
# Trace and reports
# ==============================================================================

# Each chain is walked again from its input port, which proves the order
# written to the chain list
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set table [open $report_dir/scan_restitch.txt w]
set listing [open $report_dir/scan_chains_cts.csv w]
puts $listing "chain,position,domain,flop"
puts $table [format "%-6s %-8s %7s %10s %12s %12s" Chain Domain Length "Wire (um)" "Longest (um)" "First (ps)"]
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set chain [lindex $new_chains $index]
  set domain [dict get $chain_domain $index]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set wire 0
  set longest 0
  set position 0
  set previous ""
  foreach inst $chain {
    lassign [scan_net_loads $net] ends
    if { [llength $ends] != 1 || [is_port [lindex $ends 0]] || [[lindex $ends 0] getInst] ne $inst } {
      error "chain $index breaks at position $position ([$inst getName])"
    }
    if { $previous ne "" } {
      set hop [distance $previous $inst]
      incr wire $hop
      set longest [expr {max($longest, $hop)}]
    }
    puts $listing "$index,$position,$domain,[$inst getName]"
    set previous $inst
    set net [[$inst findITerm QN] getNet]
    incr position
  }
  lassign [scan_net_loads $net] ends
  if { [llength $ends] != 1 || ![is_port [lindex $ends 0]] || [[lindex $ends 0] getName] ne "scan_out\[$index\]" } {
    error "chain $index does not end on scan_out\[$index\]"
  }
  set first [expr {[dict get $flop_arrival [[lindex $chain 0] getName]] - [dict get $domain_mean $domain]}]
  puts $table [format "%-6d %-8s %7d %10.0f %12.1f %12.1f" $index $domain $position \
                 [expr {double($wire) / $units}] [expr {double($longest) / $units}] $first]
}
puts $table ""
puts $table [format "%-32s %8d" "Hold buffers removed" $removed]
close $table
close $listing
puts "scan restitch: [llength [concat {*}$new_chains]] flops in $scan_chain_count chains, $removed hop buffers removed"
