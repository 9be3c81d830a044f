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

# Worst and total slack of the loaded mode at each corner, with the number
# of cells whose names match a pattern, appended to a summary
proc mode_figures { summary label mode pattern } {
  global corner_names
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [$inst getName]] } {
      incr cells
    }
  }
  set handle [open $summary a]
  foreach corner $corner_names {
    set line [format "%-7s %-8s %-6s %10.1f %12.1f %10.1f %12.1f %10d" $label $mode $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min] \
      $cells]
    puts $handle $line
    puts $line
  }
  close $handle
}
