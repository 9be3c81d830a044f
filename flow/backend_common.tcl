# ==============================================================================
# backend_common.tcl : procedures shared by the routing and ECO stages
# ==============================================================================

# Worst and total slack at SS (setup) and FF (hold), written to a report
proc report_stage_timing { file_name } {
  global report_dir
  set report [open $report_dir/$file_name w]
  foreach {figure scene side} {
    "WNS setup slow (ps)" slow max
    "WNS hold fast (ps)"  fast min
  } {
    puts $report [format "%-34s %12.1f" $figure [sta::worst_slack -scene $scene -$side]]
  }
  puts $report [format "%-34s %12.1f" "TNS setup slow (ps)" [sta::total_negative_slack -scene slow -max]]
  puts $report [format "%-34s %12.1f" "TNS hold fast (ps)" [sta::total_negative_slack -scene fast -min]]
  close $report
  puts [exec cat $report_dir/$file_name]
}

# Number of violations in a detailed router's DRC report. A missing report
# means that the router did not finish, which stops the stage.
proc count_drc_violations { file_name } {
  if { ![file exists $file_name] } {
    error "no DRC report at $file_name"
  }
  set violations 0
  set handle [open $file_name]
  foreach line [split [read $handle] "\n"] {
    if { [string match "violation type*" $line] } {
      incr violations
    }
  }
  close $handle
  return $violations
}
