# PARTITION CAPTURE
# The clock pins of the top's registers that capture a partition output,
# found by a walk through the logic between them. Flat timing reads hold on
# these paths 4 to 6 ps worse than the partitions' timing models do, so the
# hold repairs give them a larger uncertainty.
proc partition_capture_clocks {} {
  set partitions [get_cells {u_bank* u_stats}]
  set frontier [get_pins -of_objects $partitions -filter "direction==output"]
  set seen [dict create]
  foreach partition $partitions {
    dict set seen [get_full_name $partition] 1
  }
  set clocks {}
  while {[llength $frontier] > 0} {
    set next {}
    foreach pin $frontier {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $load]
        set name [get_full_name $cell]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        set clock [get_pins -quiet -of_objects $cell -filter "lib_pin_name==CLK"]
        if {$clock ne ""} {
          lappend clocks $clock
        } else {
          lappend next {*}[get_pins -quiet -of_objects $cell -filter "direction==output"]
        }
      }
    }
    set frontier $next
  }
  return $clocks
}
