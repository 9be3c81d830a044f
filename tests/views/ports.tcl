# ==============================================================================
# ports.tcl : ports compared between the timing views and the layout
# ==============================================================================

# Port, clock and direction for each mode. A few ports of every interface
# and both edges of each bus.
set compared_ports {
  func {
    ing0_valid       fab_clk  in
    ing3_data[127]   fab_clk  in
    ing1_strb[0]     fab_clk  in
    ahb_hsel         fab_clk  in
    ahb_hwdata[31]   fab_clk  in
    stash_credit     clu_clk  in
    db_ready         clu_clk  in
    ing0_ready       fab_clk  out
    ahb_hreadyout    fab_clk  out
    ahb_hrdata[0]    fab_clk  out
    stash_valid      clu_clk  out
    stash_data[64]   clu_clk  out
    db_valid         clu_clk  out
    db_lines[7]      clu_clk  out
    db_mailbox[3]    clu_clk  out
    stash_data[95]   clu_clk  out
    stash_data[113]  clu_clk  out
  }
  capture {
    ing0_valid       fab_clk  in
    ing3_data[127]   fab_clk  in
    ahb_hwdata[31]   fab_clk  in
    stash_credit     clu_clk  in
    db_ready         clu_clk  in
    ing0_ready       fab_clk  out
    ahb_hrdata[0]    fab_clk  out
    stash_valid      clu_clk  out
    stash_data[64]   clu_clk  out
    db_valid         clu_clk  out
  }
  shift {
    scan_in[0]       scan_clk in
    scan_in[7]       scan_clk in
    scan_in[15]      scan_clk in
    scan_out[0]      scan_clk out
    scan_out[7]      scan_clk out
    scan_out[15]     scan_clk out
    ing0_ready       scan_clk out
    ahb_hrdata[0]    scan_clk out
    stash_valid      scan_clk out
  }
}

# Case analysis of each mode on the ports
set mode_ports {
  func    {test_mode 0 scan_en 0}
  capture {test_mode 1 scan_en 0}
  shift   {test_mode 1 scan_en 1}
}

# Port constraints of a comparison: the port's clock at the port, no
# uncertainty, zero external delay and a 5 fF load
proc constrain_compared { mode } {
  global compared_ports
  set_clock_uncertainty 0 [all_clocks]
  set_propagated_clock [all_clocks]
  set_false_path -from [get_clocks fab_clk] -to [get_clocks clu_clk]
  set_false_path -from [get_clocks clu_clk] -to [get_clocks fab_clk]
  foreach {port clock direction} [dict get $compared_ports $mode] {
    if { $direction eq "in" } {
      set_input_delay 0 -clock $clock [get_ports $port]
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
      set_load 5 [get_ports $port]
    }
  }
}

# Worst setup and hold slack of each compared port, in ps, or "none"
proc compared_slacks { mode } {
  global compared_ports
  set slacks {}
  foreach {port clock direction} [dict get $compared_ports $mode] {
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths $side [get_ports $port] -path_delay $delay -group_path_count 1]
      set slack none
      if { [llength $paths] > 0 } {
        set slack [format %.2f [get_property [lindex $paths 0] slack]]
      }
      lappend slacks [list $port $clock $direction $check $slack]
    }
  }
  return $slacks
}

# Ports of a Verilog netlist's top module: name, direction and range
proc netlist_ports { file_name } {
  set handle [open $file_name]
  while { [gets $handle line] >= 0 && ![string match "*);*" $line] } {
  }
  set ports {}
  while { [gets $handle line] >= 0 } {
    if { [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $line -> direction range name] } {
      lappend ports [list $name $direction [string trim $range]]
    } elseif { [regexp {^\s*(wire|assign)\s} $line] || [regexp {^\s*[A-Za-z]\w*_ASAP7} $line] } {
      break
    }
  }
  close $handle
  return $ports
}
