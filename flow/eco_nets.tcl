# ==============================================================================
# eco_nets.tcl : nets that the ECO repair changed, and their wire estimates
# ==============================================================================

# A repair session reads the parasitics extracted from the routed database.
# A net that the repair made, or whose pins it changed, has no extracted
# parasitics or ones from wires that no longer fit its pins, and no route
# until the changed nets are routed again. Timed so, a hold buffer had no wire
# at all: run E's repair read -11.2 ps of setup at SS in func where its route
# read -108.1 ps, on hold buffers 40 to 90 um apart (route-repair record of
# 2026-12-26). Each such net takes a Steiner estimate instead.

# The pins of every signal net, one line per net: name, then its pins sorted
proc write_net_pins { file } {
  set handle [open $file w]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    puts $handle [list [$net getName] {*}[net_pin_names $net]]
  }
  close $handle
}

proc net_pin_names { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Signal nets whose pins differ from those written by write_net_pins on
# the routed database, as a list of names. Fails on a missing or empty file.
proc changed_net_names { file } {
  if { ![file exists $file] } {
    error "changed_net_names: $file is missing"
  }
  set routed [dict create]
  set handle [open $file]
  while { [gets $handle line] >= 0 } {
    dict set routed [lindex $line 0] [lrange $line 1 end]
  }
  close $handle
  if { [dict size $routed] == 0 } {
    error "changed_net_names: $file lists no nets"
  }
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    set pins [net_pin_names $net]
    if { [llength $pins] < 2 } {
      continue
    }
    if { [dict exists $routed $name] && [dict get $routed $name] eq $pins } {
      continue
    }
    lappend names $name
  }
  return $names
}

# Gives a Steiner estimate to every signal net whose pins changed since the
# route. Returns the number of nets estimated. Fails on a net that the timer
# does not know.
proc estimate_changed_nets { file } {
  set estimated 0
  foreach name [changed_net_names $file] {
    set sta_net [sta::find_net $name]
    if { $sta_net eq "NULL" || $sta_net eq "" } {
      error "estimate_changed_nets: the timer has no net $name"
    }
    est::estimate_parasitic_net $sta_net
    incr estimated
  }
  # The estimator leaves the timer's delays as they were
  sta::delays_invalid
  return $estimated
}
