# ==============================================================================
# final.tcl : fill, final database, netlist and parasitics
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source $settings_dir/route.tcl
source $flow_dir/backend_common.tcl

# The detailed route's database, or the ECO stage's
set final_from [expr {[info exists ::env(FLOW_FINAL_FROM)] ? $::env(FLOW_FINAL_FROM) : "route"}]
if { $final_from ni {eco route} } {
  error "FLOW_FINAL_FROM must be eco or route, not $final_from"
}
open_stage $final_from
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# The detailed router's violations, from the report of the stage read, and
# whether every net is routed. Neither stops the flow: the sign-off's DRC and
# connectivity checks judge the final layout.
set violations [count_drc_violations $report_dir/${final_from}_drc.rpt]
set routed [design_is_routed -verbose]
set antenna_nets [check_antennas -report_file $report_dir/final_antenna.rpt]

# ==============================================================================
# Fill
# ==============================================================================

filler_placement $filler_cells
global_connect

set placement_errors [check_placement -verbose -report_file_name $report_dir/final_check.rpt]
if { $placement_errors > 0 } {
  error "check_placement found $placement_errors violations after fill"
}

# ==============================================================================
# Database, netlist and DEF
# ==============================================================================

save_stage final

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} } {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/final.v
write_def $build_dir/final.def

# ==============================================================================
# Parasitics
# ==============================================================================

# The platform has one set of extraction rules, so one SPEF serves every
# corner. It is read back for each corner, since the timer otherwise
# annotates only the first.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
foreach corner $corner_names {
  read_spef -corner $corner $build_dir/final.spef
}

# Port budgets count from the mean arrival of the extracted tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set report [open $report_dir/final_timing.txt w]
puts $report [format "%-34s %12.1f" "WNS setup slow (ps)" [sta::worst_slack -scene slow -max]]
puts $report [format "%-34s %12.1f" "TNS setup slow (ps)" [sta::total_negative_slack -scene slow -max]]
puts $report [format "%-34s %12.1f" "WNS hold fast (ps)" [sta::worst_slack -scene fast -min]]
puts $report [format "%-34s %12.1f" "TNS hold fast (ps)" [sta::total_negative_slack -scene fast -min]]
puts $report [format "%-34s %12d" "Router DRC violations" $violations]
puts $report [format "%-34s %12d" "Antenna violations" $antenna_nets]
puts $report [format "%-34s %12s" "All nets routed" [expr {$routed ? "yes" : "no"}]]
close $report
report_checks -path_delay max -group_path_count 10 -scenes slow -digits 1 > $report_dir/final_paths.rpt
report_checks -path_delay min -group_path_count 10 -scenes fast -digits 1 >> $report_dir/final_paths.rpt
puts [exec cat $report_dir/final_timing.txt]

set clock_report final_clocks
source $flow_dir/report_clocks.tcl
