# ==============================================================================
# eco_slew.tcl : split of resistive routed nets in the ECO
# ==============================================================================

# The procedure edits the repair session's database ahead of repair_timing.
# Its cells take the ECO prefix (eco_slew_buf_*), so that the route step
# finds them as added cells and later sessions can count them.

# The pins over their slew limit in any scene, read from the timer's own
# report. Fails when the report and the timer's count disagree, so that no
# line of the report goes unread.
proc slew_violators { file } {
  report_check_types -max_slew -violators > $file
  set pins {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if { [string match "*(VIOLATED)*" $line] } {
      lappend pins [lindex $line 0]
    }
  }
  close $handle
  set pins [lsort -unique $pins]
  set count [sta::max_slew_violation_count]
  if { [llength $pins] != $count } {
    error "slew_violators: $file names [llength $pins] pins, the timer counts $count"
  }
  return $pins
}

# A routed net whose loads lie spread along a long resistive tree can break
# the slew limit at its far loads while its driver is strong: run H's
# place29546 (BUFx10) gave 13 to 65 ps at its output and 330 ps at an AND3
# 25 um away, on 7.8 kOhm of routed wire over 48 loads. repair_design finds
# such a net but leaves it, since its Steiner estimate of the same pins
# breaks no limit. Each such net gives its farther half of loads, by
# distance from the driver, to a new buffer at their centroid, for at most
# max_rounds rounds. A net with one load, whose route took a longer way
# than its estimate, takes a buffer halfway to the load. Returns the number
# of buffers.
proc split_slew_nets { cell max_rounds nets_file work_file } {
  set block [ord::get_db_block]
  set added 0
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set pins [slew_violators $work_file]
    if { [llength $pins] == 0 } {
      break
    }
    set nets [dict create]
    foreach name $pins {
      # A violator is a cell's pin or a port
      set pin [get_pins -quiet $name]
      if { [llength $pin] > 0 } {
        set net [get_nets -of_objects $pin]
      } else {
        set bterm [$block findBTerm $name]
        if { $bterm eq "NULL" } {
          error "split_slew_nets: no pin or port $name"
        }
        set net [get_nets [[$bterm getNet] getName]]
      }
      dict set nets [get_full_name $net] $net
    }
    dict for {name net} $nets {
      set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
      if { [llength $drivers] != 1 } {
        puts "split_slew_nets: $name has [llength $drivers] drivers, left alone"
        continue
      }
      set dinst [sta::sta_to_db_inst [get_cells -of_objects $drivers]]
      lassign [$dinst getLocation] dx dy
      set loads {}
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
        lassign [$inst getLocation] x y
        lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y $load]
      }
      if { [llength $loads] == 0 } {
        puts "split_slew_nets: $name has no loads, left alone"
        continue
      }
      if { [llength $loads] == 1 } {
        # A single load takes the buffer halfway along the driver's
        # distance to it, which halves the wire that each stage drives.
        lassign [lindex $loads 0] distance x y pin
        set far_pins [list $pin]
        set bx [expr {($x + $dx) / 2}]
        set by [expr {($y + $dy) / 2}]
        set n 1
      } else {
        set loads [lsort -real -decreasing -index 0 $loads]
        set far [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]]
        set xs 0
        set ys 0
        set far_pins {}
        foreach load $far {
          lassign $load distance x y pin
          incr xs $x
          incr ys $y
          lappend far_pins $pin
        }
        set n [llength $far]
        set bx [expr {$xs / $n}]
        set by [expr {$ys / $n}]
      }
      incr added
      insert_buffer -buffer_cell $cell -load_pins $far_pins \
        -location [list [micron $bx] [micron $by]] \
        -buffer_name eco_slew_buf_$added -net_name eco_slew_net_$added
      puts [format "split_slew_nets: %s, %d of %d loads to eco_slew_buf_%d" \
        $name $n [llength $loads] $added]
    }
    estimate_changed_nets $nets_file
  }
  set left [llength [slew_violators $work_file]]
  puts "split_slew_nets: $added buffers, $left pins over the slew limit left"
  return $added
}
