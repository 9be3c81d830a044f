# ==============================================================================
# eco.tcl : timing repair on the routed database, with only the changed nets
# routed again
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source $settings_dir/route.tcl
source $settings_dir/droute.tcl
source $settings_dir/eco.tcl
source $flow_dir/backend_common.tcl

open_stage route
set block [ord::get_db_block]

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $cts_clock_layers
set_propagated_clock [all_clocks]

# ==============================================================================
# Timing on extracted parasitics
# ==============================================================================

proc read_extracted { name } {
  global rcx_rules build_dir corner_names
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $build_dir/$name.spef
  foreach corner $corner_names {
    read_spef -corner $corner $build_dir/$name.spef
  }
  # Port budgets count from the mean arrival of the extracted tree
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}

read_extracted eco_before
report_stage_timing eco_before.txt

# ==============================================================================
# Repair
# ==============================================================================

# Where each cell stood and what it was, to find the cells that repair adds,
# resizes or that legalization moves
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

# Slew and capacitance first, then setup at SS, then hold at FF. Hold repair
# may not spend setup slack.
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $eco_repair_tns_pct \
  -max_iterations $eco_iterations -skip_last_gasp -verbose
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_hold_buffer_pct \
  -max_iterations $eco_iterations -verbose

# Cells that were not touched are locked, so that legalization moves only new
# and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" \
       && [lindex [dict get $before $name] 2] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# Every net on a new, resized or moved cell loses its wires and is routed again
set changed_nets [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if { [dict exists $before $name] && [dict get $before $name] eq $now } {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set changed_nets [$net getName] $net
    }
  }
}
puts "ECO: $changed_cells cells new, resized or moved; [dict size $changed_nets] nets routed again globally"

global_route -end_incremental -allow_congestion \
  -congestion_report_file $report_dir/eco_congestion.rpt

# With only the changed nets' wires removed, the first ECO run's detailed
# route stopped within five minutes on four flop D pins that had no access
# point left (DRT-1231). Every signal wire is therefore removed and
# the detailed router routes the whole block again along the global route,
# which costs about what one pass of the router costs anyway.
set unwired 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "ECO: wires removed from $unwired nets for the detailed route"

set placement_errors [check_placement -verbose -report_file_name $report_dir/eco_check.rpt]
if { $placement_errors > 0 } {
  error "check_placement found $placement_errors violations after the ECO"
}

# ==============================================================================
# Detailed route of the changed nets
# ==============================================================================

detailed_route \
  -output_drc $report_dir/eco_drc.rpt \
  -droute_end_iter $droute_end_iteration \
  -verbose 1

set antenna_nets [check_antennas -report_file $report_dir/eco_antenna.rpt]
save_stage eco

# ==============================================================================
# Checks and timing after the ECO
# ==============================================================================

set violations [count_drc_violations $report_dir/eco_drc.rpt]
set routed [design_is_routed -verbose]
read_extracted eco
report_stage_timing eco_timing.txt
report_checks -path_delay max -group_path_count 10 -scenes slow -digits 1 > $report_dir/eco_paths.rpt
report_checks -path_delay min -group_path_count 10 -scenes fast -digits 1 >> $report_dir/eco_paths.rpt

set report [open $report_dir/eco_timing.txt a]
puts $report [format "%-34s %12d" "Cells new, resized or moved" $changed_cells]
puts $report [format "%-34s %12d" "Nets on changed cells" [dict size $changed_nets]]
puts $report [format "%-34s %12d" "DRC violations" $violations]
puts $report [format "%-34s %12d" "Antenna violations" $antenna_nets]
puts $report [format "%-34s %12s" "All nets routed" [expr {$routed ? "yes" : "no"}]]
close $report
puts [exec cat $report_dir/eco_timing.txt]
