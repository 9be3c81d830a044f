# ==============================================================================
# cts.tcl : clock trees, macro clock pins and repair after the tree
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/backend_common.tcl

open_stage place
set block [ord::get_db_block]

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $cts_clock_layers
set_wire_rc -clock -layer $cts_wire_layer

# ==============================================================================
# Clock controllers beside their ports
# ==============================================================================

# The external driver of a clock port is a small buffer, and 80 um of wire to
# a controller in the middle of its domain cost fab_clk 100 ps. Each
# controller is moved to the first row inside its port, so that the port
# drives a few microns, and the trunk carries the clock from the
# controller's mux to the domain instead. The tree builder moves a gate or
# mux that drives a tree to the middle of its sinks, so the controllers stay
# fixed until the trees are built.
proc row_point_near { x y } {
  set best ""
  set best_distance 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set px [expr {min(max($x, [$box xMin]), [$box xMax] - 1)}]
    set py [expr {min(max($y, [$box yMin]), [$box yMax] - 1)}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if { $best eq "" || $distance < $best_distance } {
      set best [list $px $py]
      set best_distance $distance
    }
  }
  return $best
}

set controllers [dict create]
set controller_ports [dict create]
set controller_cells {}
foreach inst [$block getInsts] {
  if { [regexp {^(u_occ_[a-z]+)\.} [$inst getName] -> controller] } {
    dict lappend controllers $controller $inst
  }
}
dict for {controller cells} $controllers {
  set gate [$block findInst $controller.u_gate.u_icg]
  if { $gate eq "NULL" } {
    error "clock controller $controller has no clock gate"
  }
  set port [lindex [[[$gate findITerm CLK] getNet] getBTerms] 0]
  if { $port eq "" } {
    error "the clock gate of $controller is not driven by a port"
  }
  dict set controller_ports $controller $port
  set box [$port getBBox]
  lassign [row_point_near [expr {([$box xMin] + [$box xMax]) / 2}] \
                          [expr {([$box yMin] + [$box yMax]) / 2}]] x y
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  lappend controller_cells {*}$cells
  puts [format "Clock controller %s moved beside port %s at (%.1f, %.1f) um" \
    $controller [$port getName] [micron $x] [micron $y]]
}

# Synthesis flattened the controllers, so their gates carry no controller
# name. A cell whose outputs feed one controller alone joins it, which takes
# the half-cycle paths into its flops off the long wires.
set owner [dict create]
dict for {controller cells} $controllers {
  foreach inst $cells {
    dict set owner [$inst getName] $controller
  }
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst [$block getInsts] {
    if { [dict exists $owner [$inst getName]] || [[$inst getMaster] isBlock] } {
      continue
    }
    set owners {}
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if { [$load isInputSignal] } {
          set name [[$load getInst] getName]
          lappend owners [expr {[dict exists $owner $name] ? [dict get $owner $name] : ""}]
        }
      }
      if { [llength [[$iterm getNet] getBTerms]] > 0 } {
        lappend owners ""
      }
    }
    set owners [lsort -unique $owners]
    if { [llength $owners] == 1 && [lindex $owners 0] ne "" } {
      set controller [lindex $owners 0]
      dict set owner [$inst getName] $controller
      dict lappend controllers $controller $inst
      lassign [[lindex [dict get $controllers $controller] 0] getLocation] x y
      $inst setLocation $x $y
      lappend controller_cells $inst
    }
  }
}
puts "Clock controllers with their gates: [dict size $owner] cells"

# ==============================================================================
# Macro clock pins off the tree
# ==============================================================================

# The tree builder gives macros a tree of their own, clocked well before the
# flops, so their clock pins are taken off here and hung on the register
# tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    lappend macro_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# ==============================================================================
# Clock gates
# ==============================================================================

# A clock gate drives its 8 to 32 flops with no tree of its own, and sits in
# the tree of its tap like a flop. Placement left some gates 60 um from
# their flops, with 31 ps of wire and 112 ps of slew at SS behind them, so
# each gate is raised in size and moved to the centre of its flops.
proc place_gate { inst loads } {
  global cts_gate_large_flops cts_gate_large_cell cts_gate_cell
  set count [llength $loads]
  set master [expr {$count > $cts_gate_large_flops ? $cts_gate_large_cell : $cts_gate_cell}]
  $inst swapMaster [[ord::get_db] findMaster $master]
  if { $count > 0 } {
    set x [expr {round([::tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / double($count))}]
    set y [expr {round([::tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / double($count))}]
    $inst setLocation {*}[row_point_near $x $y]
  }
}

# A gate whose flops span more than the set distance, shorter for a gate
# with many flops, still gave up to 69 ps of slew at TT, so its flops are
# halved across the wider side of their box and the second half gets a copy
# of the gate.
set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] && ![dict exists $owner [$inst getName]] } {
    lappend gates $inst
  }
}
set split_gates 0
foreach inst $gates {
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }
  if { [llength $loads] < 2 } {
    place_gate $inst $loads
    continue
  }
  set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  set span_limit $cts_gate_split_span
  if { [llength $loads] >= $cts_gate_split_flops } {
    set span_limit $cts_gate_split_span_many
  }
  if { $width + $height <= [dbu $span_limit] } {
    place_gate $inst $loads
    continue
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set cut [expr {[llength $sorted] / 2}]
  set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split]
  set copy_net [odb::dbNet_create $block [$inst getName]_split_gclk]
  $copy_net setSigType CLOCK
  foreach pin {CLK ENA SE} {
    set net [[$inst findITerm $pin] getNet]
    if { $net ne "NULL" } {
      [$copy findITerm $pin] connect $net
    }
  }
  [$copy findITerm GCLK] connect $copy_net
  foreach load [lrange $sorted $cut end] {
    [lindex $load 0] connect $copy_net
  }
  $copy setPlacementStatus PLACED
  place_gate $inst [lrange $sorted 0 [expr {$cut - 1}]]
  place_gate $copy [lrange $sorted $cut end]
  incr split_gates
}
puts "Clock gates split across their flops: $split_gates"

# ==============================================================================
# Trunks
# ==============================================================================

# The tree builder drives a tree over the whole L from one end, so its far
# taps trail the near ones by more than the skew limit. Each domain gets a
# trunk of its own instead, with the same wire and the same number of
# buffers from the controller to every tap, and the tree builder works
# only below the taps.
source $flow_dir/clock_trunk.tcl
load_row_spans
load_obstacles
set trunk_cells {}
set tap_nets {}
dict for {controller port} $controller_ports {
  set root [[[$block findInst $controller.u_mux.u_mux] findITerm Y] getNet]
  lappend tap_nets {*}[build_trunk [$port getName] $port $root [dict get $cts_taps [$port getName]]]
}
build_scan_feed [$block findBTerm scan_clk] [dict keys $controller_ports]

detailed_placement
foreach inst [concat $controller_cells $trunk_cells] {
  $inst setPlacementStatus FIRM
}

# ==============================================================================
# Trees
# ==============================================================================

# The tree builder's obstruction pass took the channels between the bank
# macros for obstructions and put the leaves of channel flops at the
# macros' ends, up to 63 um from their flops. Without it the legalizer
# finds them a site in the channel, 9 um away at most.
# The tree's nets keep the default routing rule. With the builder's default
# rule of double spacing on the upper levels, the global route of the
# clock-insertion trees overflowed 91 edges on M6 and its incremental route
# then stopped on GRT-0229 with an edge usage of 65,535, a 16-bit count
# gone below zero. Upstream traces such wraps to the router's accounting of
# nets with a non-default rule on rip-up, so the rule is left off.
clock_tree_synthesis \
  -apply_ndr none \
  -clk_nets [join [lmap net $tap_nets {$net getName}]] \
  -buf_list $cts_buffers \
  -root_buf $cts_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -macro_clustering_size $cts_gate_cluster_size \
  -macro_clustering_max_diameter $cts_gate_cluster_diameter \
  -no_obstruction_aware \
  -repair_clock_nets
foreach inst [concat $controller_cells $trunk_cells] {
  $inst setPlacementStatus PLACED
}

# The tree builder puts a root buffer of its own a few microns from each
# tap. It is taken out, and the tap drives the first level of the tree.
# After buffers were deleted in the database alone, repair_design stopped
# on a bad pin (signal 11), so the resizer removes them instead.
set root_buffers {}
foreach net $tap_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  set inst [[lindex $loads 0] getInst]
  if { [llength $loads] == 1 && [string match BUF* [[$inst getMaster] getName]] } {
    lappend root_buffers [$inst getName]
  }
}
if { [llength $root_buffers] > 0 } {
  remove_buffers {*}$root_buffers
}
puts "Removed [llength $root_buffers] root buffers below the taps"

# Leaf buffers are raised one size, which speeds the slowest leaves most
foreach inst [$block getInsts] {
  if { [string match clkbuf_leaf_* [$inst getName]] && [[$inst getMaster] getName] eq "BUFx8_ASAP7_75t_SL" } {
    $inst swapMaster [[ord::get_db] findMaster $cts_leaf_buffer]
  }
}

# Tree nets spread too wide
# Around the FIFO column, where flops are sparse, the tree builder's leaves
# took 30 sinks over up to 76 um (half perimeter), and a buffer above them
# drove 15 leaves over 63 by 34 um, its farthest leaf 60 ps down its wire on
# run G's global route. Such a net, of a leaf or of a level above, is halved
# at its median across the wider side, and each half gets a buffer at its
# own centre.
set split_count 0
foreach inst [$block getInsts] {
  if { ![string match clkbuf_leaf_* [$inst getName]] && ![regexp {^clkbuf_\d+_\d+__f_} [$inst getName]] } {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  lassign [sink_extent $sinks] width height
  if { [llength $sinks] < 4 || $width + $height <= $cts_split_span * [$block getDbUnitsPerMicron] } {
    continue
  }
  set sinks [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set middle [expr {[llength $sinks] / 2}]
  set near [lrange $sinks 0 [expr {$middle - 1}]]
  set far [lrange $sinks $middle end]
  set buffer [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split]
  set net [odb::dbNet_create $block [$inst getName]_split_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$inst findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach sink $far {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  foreach pair [list [list $inst $near] [list $buffer $far]] {
    lassign $pair cell group
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    lassign [row_point_near $x $y] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  incr split_count
}
puts "Split $split_count tree nets wider than $cts_split_span um"

# The long-wire repair takes its buffer from the signal list, so any tree
# buffer outside SLVT is swapped for the SLVT cell of the same size.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^(BUF\S+_ASAP7_75t)_(L|R)$} $master -> stem] } {
    set net [[$inst findITerm Y] getNet]
    if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
      $inst swapMaster [[ord::get_db] findMaster ${stem}_SL]
      incr swapped
    }
  }
}
puts "Swapped $swapped clock buffers to SLVT"

# Tree buffers can land past the core edge, so they are legalized before
# any arrival is read.
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Flop clock pins below a net, through buffers and clock gates
proc tree_sinks { net } {
  set pins {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match BUF* $master] } {
        set output [[$inst findITerm Y] getNet]
      } elseif { [string match ICG* $master] } {
        set output [[$inst findITerm GCLK] getNet]
      } else {
        if { [[$inst getMaster] isSequential] } {
          lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
        continue
      }
      if { $output ne "NULL" } {
        lappend pending $output
      }
    }
  }
  return $pins
}

proc mean_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

proc latest_arrival { pins } {
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

# Buffers below a root net, through buffers only, that drive flops
proc leaf_buffers { root } {
  set leaves {}
  set pending [list $root]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] } {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if { $output eq "NULL" } {
        continue
      }
      lappend pending $output
      foreach load [$output getITerms] {
        set master [[$load getInst] getMaster]
        if { [$load isInputSignal] && ![string match BUF* [$master getName]] && ![string match ICG* [$master getName]] } {
          lappend leaves $inst
          break
        }
      }
    }
  }
  return $leaves
}

# ==============================================================================
# Macro clock pins on the register tree
# ==============================================================================

# A leaf up to 60 um away gives a macro clock pin a long wire and a slow
# edge, so each pin gets a buffer of its own beside it instead, fed from the
# nearest leaf buffer. Its size, and whether it takes the input or the
# output net of that leaf, are set with the taps below.
set macro_buffers {}
set leaves_of [dict create]
foreach entry $macro_clocks {
  lassign $entry iterm root
  if { ![dict exists $leaves_of [$root getName]] } {
    dict set leaves_of [$root getName] [leaf_buffers $root]
  }
  set box [$iterm getBBox]
  set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set nearest ""
  foreach leaf [dict get $leaves_of [$root getName]] {
    set distance [manhattan $point [$leaf getLocation]]
    if { $nearest eq "" || $distance < $nearest_distance } {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if { $nearest eq "" } {
    error "no leaf buffer for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set buffer [trunk_buffer clkbuf_macro_[expr {[llength $macro_buffers] + 1}] $cts_macro_buffer $point \
                [[$nearest findITerm A] getNet]]
  $iterm connect [[$buffer findITerm Y] getNet]
  lappend macro_buffers [list $buffer $nearest $root [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
}
puts "[llength $macro_buffers] macro clock pins on buffers of their own"

# ==============================================================================
# Taps and macro buffers trimmed to the latest tap
# ==============================================================================

# The trunk brings the clock to every tap of a domain within a few
# picoseconds, but the trees below the taps differ by up to 37 ps with
# their depth and the macros around them. Each tap, gate tap and macro
# buffer takes one of its feeds and a buffer size, whichever brings the
# latest arrival of its flops, or its macro pin, nearest the latest arrival
# behind the slowest tap, and preferably not past it.
# The feeds are the branch's end and a delay buffer behind it for a tap,
# the end of its own branch, a delay buffer of its own, the branch's end and
# the tap's delay buffer for a gate tap, and the input nets of the leaf and
# of the buffer ahead of it, and the leaf's output, for a macro buffer. A
# gate tap near the hub had no feed between the hub and the branch's end,
# 55 ps later, so its own delay buffer fills that gap. A new
# size or connection drops the estimated wire of the nets it touches, so
# each choice is timed in a full pass with the parasitics estimated again.
set trims {}
set latest_of [dict create]
dict for {controller port} $controller_ports {
  set name [$port getName]
  dict set latest_of [[[$block findInst $controller.u_mux.u_mux] findITerm Y] getNet] 0.0
  foreach inst $trunk_cells {
    if { [regexp "^clkbuf_tap_${name}_(\\d+)$" [$inst getName] -> branch] } {
      set end [[$inst findITerm A] getNet]
      set delay [trunk_buffer clkbuf_delay_${name}_$branch $cts_trunk_buffer [$inst getLocation] $end]
      set feeds [list $end [[$delay findITerm Y] getNet]]
    } elseif { [regexp "^clkbuf_gatetap_${name}_(\\d+)_(\\d+)$" [$inst getName] -> branch index] } {
      set early [[$inst findITerm A] getNet]
      set delay [trunk_buffer clkbuf_delay_gate_${name}_${branch}_$index $cts_trunk_buffer [$inst getLocation] $early]
      set feeds [list $early [[$delay findITerm Y] getNet] \
                   [[[$block findInst clkbuf_tap_${name}_$branch] findITerm A] getNet] \
                   [[[$block findInst clkbuf_delay_${name}_$branch] findITerm Y] getNet]]
    } else {
      continue
    }
    set pins [tree_sinks [[$inst findITerm Y] getNet]]
    set root [[[$block findInst $controller.u_mux.u_mux] findITerm Y] getNet]
    lappend trims [list $inst $root $pins $feeds]
    dict set latest_of $root [expr {max([dict get $latest_of $root], [latest_arrival $pins])}]
  }
}

# Times every feed and size of the given trims, one pass for each, and keeps
# the choice that brings the latest arrival of each nearest that of the
# slowest tap of its domain
proc trim_to_latest { trims } {
  global cts_tap_sizes cts_trim_overshoot latest_of
  set choices [dict create]
  foreach stage {0 1 2 3} {
    foreach master $cts_tap_sizes {
      foreach trim $trims {
        lassign $trim inst root pins feeds
        if { $stage < [llength $feeds] } {
          [$inst findITerm A] connect [lindex $feeds $stage]
          $inst swapMaster [[ord::get_db] findMaster $master]
        }
      }
      estimate_parasitics -placement
      foreach trim $trims {
        lassign $trim inst root pins feeds
        if { $stage >= [llength $feeds] } {
          continue
        }
        set error [expr {[latest_arrival $pins] - [dict get $latest_of $root]}]
        set error [expr {$error > 0 ? $cts_trim_overshoot * $error : -$error}]
        if { ![dict exists $choices [$inst getName]] || $error < [lindex [dict get $choices [$inst getName]] 0] } {
          dict set choices [$inst getName] [list $error $stage $master]
        }
      }
    }
  }
  foreach trim $trims {
    lassign $trim inst root pins feeds
    lassign [dict get $choices [$inst getName]] error stage master
    [$inst findITerm A] connect [lindex $feeds $stage]
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  estimate_parasitics -placement
  foreach trim $trims {
    lassign $trim inst root pins feeds
    lassign [dict get $choices [$inst getName]] error stage master
    puts [format "Trim %s: %d sinks, feed %d, %s, mean %.1f ps, latest %.1f ps against %.1f" [$inst getName] \
      [llength $pins] $stage $master [mean_arrival $pins] [latest_arrival $pins] [dict get $latest_of $root]]
  }
}

foreach entry $macro_buffers {
  lassign $entry buffer leaf root pin
  set parent [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]
  lappend trims [list $buffer $root [list $pin] \
    [list [[$parent findITerm A] getNet] [[$leaf findITerm A] getNet] [[$leaf findITerm Y] getNet]]]
}
trim_to_latest $trims

# Delay buffers that no tap took are removed, and then the gate branches
# whose gate tap took a feed at the tap
for {set pass 0} {$pass < 4} {incr pass} {
  set unused {}
  foreach inst [$block getInsts] {
    if { [regexp {^clkbuf_(delay|hub|trunk)_} [$inst getName]] \
         && [llength [[[$inst findITerm Y] getNet] getITerms]] == 1 } {
      lappend unused [$inst getName]
    }
  }
  if { [llength $unused] == 0 } {
    break
  }
  remove_buffers {*}$unused
  puts "Removed [llength $unused] clock buffers with no load"
}

# Trunk and macro buffers are legalized and every new cell gets its supplies
detailed_placement
global_connect

# ==============================================================================
# Tree as built
# ==============================================================================

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set clock_report cts_tree
source $flow_dir/report_clocks.tcl
report_cts -out_file $report_dir/cts_builder.rpt

# Scan chains stitched again in clock arrival order
source $flow_dir/scan_restitch.tcl
# Shift balance on the cluster controller's scan leg
source $flow_dir/shift_balance.tcl

# ==============================================================================
# Repair after the tree
# ==============================================================================

# Port budgets count from the mean clock arrival once the tree exists, so the
# constraints are read again with the tree marked as built.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design_held
estimate_parasitics -placement

# Buffers beside weak drivers of long nets on failing paths (eco_drive.tcl).
# repair_timing neither sizes up the largest cell of a kind nor buffers near
# its driver, so such nets stay as placed.
source $flow_dir/eco_drive.tcl
buffer_weak_drivers $cts_drive_cell $cts_drive_max_strength $cts_drive_min_length \
  $cts_drive_endpoints {estimate_parasitics -placement} $report_dir/cts_drive.txt drive_tree
puts [exec grep -E {^(Before|After)} $report_dir/cts_drive.txt]
detailed_placement
estimate_parasitics -placement

# Registers that capture input ports take a later clock where their setup
# from the port misses (port_skew.tcl)
source $flow_dir/port_skew.tcl
port_skew $report_dir/port_skew.txt
puts [exec cat $report_dir/port_skew.txt]

# Setup binds at the slow corner and hold at the fast one. Both corners are
# loaded, so each repair sees every corner.
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_pct \
  -max_iterations $repair_iterations -skip_last_gasp -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_pct \
  -max_iterations $repair_iterations -verbose

detailed_placement
optimize_mirroring
global_connect
estimate_parasitics -placement

set placement_errors [check_placement -verbose -report_file_name $report_dir/cts_check.rpt]

# ==============================================================================
# Reports
# ==============================================================================

set clock_report cts
source $flow_dir/report_clocks.tcl

set timing_report $report_dir/cts_timing.rpt
report_checks -path_delay max -group_path_count 10 -scenes slow -digits 1 > $timing_report
report_checks -path_delay min -group_path_count 10 -scenes fast -digits 1 >> $timing_report

set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
}
set summary [open $report_dir/cts_summary.txt w]
puts $summary [format "%-34s %12s" Figure Value]
puts $summary [format "%-34s %12d" "Cells with taps" $cells]
puts $summary [format "%-34s %12.1f" "Cell area with taps (um2)" $cell_area]
puts $summary [format "%-34s %12.1f" "WNS setup slow (ps)" [sta::worst_slack -scene slow -max]]
puts $summary [format "%-34s %12.1f" "TNS setup slow (ps)" [sta::total_negative_slack -scene slow -max]]
puts $summary [format "%-34s %12.1f" "WNS hold fast (ps)" [sta::worst_slack -scene fast -min]]
puts $summary [format "%-34s %12.1f" "TNS hold fast (ps)" [sta::total_negative_slack -scene fast -min]]
close $summary
puts [exec cat $report_dir/cts_summary.txt]

save_stage cts

if { $placement_errors > 0 } {
  error "check_placement found $placement_errors violations"
}
