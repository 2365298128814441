# SLEW VIOLATORS
# OpenSTA gives the pins over their slew limit only as a report, which is
# read back from a file. Each pin stands for the output that drives its net.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc slew_outputs {report} {
  report_check_types -max_slew -violators > $report
  set pins {}
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet [escaped $name]]
    if {$pin eq ""} {
      continue
    }
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    }
    foreach driver $pin {
      lappend pins [get_full_name $driver]
    }
  }
  close $stream
  set pins [lsort -unique $pins]
  return [list [llength $pins] $pins]
}

# DRIVE STRENGTHS
# A cell's family is its name without the drive strength, such as SDFH for
# SDFHx1 to SDFHx4, in one flavour. Strengths below one are written xp33 and
# the like. Cells that the flow may not use are left out.
proc drive_strength {master} {
  if {![regexp {^(.+?x)([0-9]*)(p[0-9]+)?(f?)(_ASAP7_75t_[A-Z]+)$} $master -> stem whole fraction fast tail]} {
    return {}
  }
  set strength [expr {($whole eq "" ? 0 : $whole) + ($fraction eq "" ? 0 : "0.[string range $fraction 1 end]")}]
  return [list $stem$tail $strength]
}

proc stronger_cell {master} {
  lassign [drive_strength $master] family strength
  if {$family eq ""} {
    return ""
  }
  set best ""
  set best_strength 1e9
  foreach name $::library_cells {
    lassign [drive_strength $name] other other_strength
    if {$other ne $family || $other_strength <= $strength || $other_strength >= $best_strength} {
      continue
    }
    set usable 1
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set usable 0
      }
    }
    if {$usable} {
      set best $name
      set best_strength $other_strength
    }
  }
  return $best
}

set ::library_cells [lsort -unique [lmap cell [get_lib_cells */*] {get_name $cell}]]
