# ROUTED DATABASE
# Hold misses that no flavour swap can mend, since the path holds no cell
# that can move slower, and drivers that no swap brings under their slew
# limit are repaired here with buffers and stronger cells, on the parasitics
# that top_eco_parasitics.tcl extracted before the swaps, which leave every
# route in place. The die is then routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_eco_swap.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/5_2_eco.spef
source [file join [file dirname [info script]] top_slew.tcl]

# The registers that capture a partition output keep the larger hold
# uncertainty of the global-route step.
source [file join [file dirname [info script]] top_partition_capture.tcl]
set_clock_uncertainty -hold $::env(PARTITION_HOLD_UNCERTAINTY) [partition_capture_clocks]
report_worst_slack -max
report_worst_slack -min
report_tns
puts "max slew violations [sta::max_slew_violation_count]"

# OpenSTA gives a pin's location in metres.
proc pin_location {pin} {
  lassign [sta::pin_location $pin] x y
  return [list [expr {$x * 1e6}] [expr {$y * 1e6}]]
}

# HOLD BUFFERS
# Each pass puts one ECO_HOLD_BUFFER in front of every endpoint with less
# than ECO_BUFFER_HOLD_TARGET ps of hold slack, beside the endpoint's cell, while
# the endpoint keeps ECO_BUFFER_SETUP_MARGIN ps of setup slack. The new
# wires carry no parasitics until the final extraction, so the buffer's own
# delay is all that the next pass sees.
set hold_buffers 0
for {set pass 1} {$pass <= $::env(ECO_BUFFER_PASSES)} {incr pass} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -slack_max $::env(ECO_BUFFER_HOLD_TARGET) \
                  -group_path_count 1000 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  set inserted 0
  foreach name [lsort -unique $endpoints] {
    set pin [get_pins -quiet [escaped $name]]
    if {$pin eq "" || [get_property $pin slack_max] < $::env(ECO_BUFFER_SETUP_MARGIN)} {
      continue
    }
    insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -net [get_nets -of_objects $pin] \
      -load_pins $pin -location [pin_location $pin] -buffer_name eco_hold_
    incr inserted
  }
  incr hold_buffers $inserted
  puts [format "ECO hold buffer pass %d: %d endpoints under target, %d buffers" \
    $pass [llength [lsort -unique $endpoints]] $inserted]
  if {$inserted == 0} {
    break
  }
}

# SLEW REPAIR
# Each pass moves the driver of every pin over its slew limit up one drive
# strength. A driver without a stronger cell, such as the hold buffers of
# the tree step, gets an ECO_SLEW_BUFFER halfway to its loads instead.
for {set pass 1} {$pass <= $::env(ECO_BUFFER_PASSES)} {incr pass} {
  lassign [slew_outputs $::env(REPORTS_DIR)/5_2_eco_route_slew.rpt] failing pins
  set repaired 0
  foreach name $pins {
    set driver [get_pins [escaped $name]]
    set cell [get_cells -of_objects $driver]
    set stronger [stronger_cell [get_property $cell ref_name]]
    if {$stronger ne ""} {
      replace_cell $cell $stronger
      incr repaired
      continue
    }
    set net [get_nets -of_objects $driver]
    set loads [get_pins -of_objects $net -filter "direction==input"]
    if {$loads eq ""} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach load $loads {
      lassign [pin_location $load] load_x load_y
      set x [expr {$x + $load_x / [llength $loads]}]
      set y [expr {$y + $load_y / [llength $loads]}]
    }
    lassign [pin_location $driver] driver_x driver_y
    insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -net $net -load_pins $loads \
      -location [list [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]] \
      -buffer_name eco_slew_
    incr repaired
  }
  puts "ECO slew pass $pass: $failing drivers over the limit, $repaired repaired"
  if {$repaired == 0} {
    break
  }
}
report_worst_slack -max
report_worst_slack -min
puts "max slew violations [sta::max_slew_violation_count]"

# LEGALIZATION
source $::env(PRE_DETAIL_PLACE_TCL)
detailed_placement {*}$::env(LEGALIZER_REACH)
check_placement -verbose

# WIRES CLEARED
# Every signal net loses its wires. Kept, they did not spare the detailed
# router any net of the die, and it can stop on them with DRT-1231, a pin
# without access point on a net whose wires it kept.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "ECO route: $hold_buffers hold buffers, $cleared nets to route again"

# GLOBAL AND DETAILED ROUTE
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -allow_congestion -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
if {![design_is_routed]} {
  error "Design has unrouted nets."
}

# RESULTS
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
