# ==============================================================================
# route.tcl : detailed route of the global route, and its timing on extracted
# parasitics
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source $settings_dir/route.tcl
source $settings_dir/droute.tcl

open_stage route_global
set block [ord::get_db_block]

# The router takes its layers from set_routing_layers, and its guides from
# the global route saved in the database
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $cts_clock_layers
set_propagated_clock [all_clocks]

detailed_route \
  -output_drc $report_dir/route_drc.rpt \
  -droute_end_iter $droute_end_iteration \
  -verbose 1

set antenna_nets [check_antennas -report_file $report_dir/route_antenna.rpt]

# The database is written before extraction, which drops the router's patches
save_stage route

# ==============================================================================
# Checks and timing on extracted parasitics
# ==============================================================================

# Violations and opens do not stop the flow here: the ECO stage routes again,
# and the sign-off's own DRC and connectivity checks judge the final layout.
set violations [count_drc_violations $report_dir/route_drc.rpt]
set routed [design_is_routed -verbose]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/route.spef
foreach corner $corner_names {
  read_spef -corner $corner $build_dir/route.spef
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

report_stage_timing route_timing.txt
report_checks -path_delay max -group_path_count 10 -scenes slow -digits 1 > $report_dir/route_paths.rpt
report_checks -path_delay min -group_path_count 10 -scenes fast -digits 1 >> $report_dir/route_paths.rpt

set report [open $report_dir/route_timing.txt a]
puts $report [format "%-34s %12d" "DRC violations" $violations]
puts $report [format "%-34s %12d" "Antenna violations" $antenna_nets]
puts $report [format "%-34s %12s" "All nets routed" [expr {$routed ? "yes" : "no"}]]
close $report
puts [exec cat $report_dir/route_timing.txt]
