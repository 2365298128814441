# ROUTED DATABASE
# The kit draws each cell alike in every threshold-voltage flavour, with the
# same pins, so a swap of flavour leaves every route in place. Setup, slew
# and hold are repaired here by such swaps alone, on parasitics extracted
# from the routed wires.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# top_eco_parasitics.tcl extracts them in a run of its own.
read_spef $::env(RESULTS_DIR)/5_2_eco.spef
report_worst_slack -max
report_worst_slack -min
report_tns
puts "max slew violations [sta::max_slew_violation_count]"

# FLAVOUR SWAPS
# The resizer's own flavour swap hands every swap to the global router,
# which is not loaded on a routed database and crashed on the first one, so
# the swaps are made here. Each setup pass takes the worst paths to every
# failing endpoint and moves each cell on them one flavour faster, regular
# to low and low to super-low. Each slew pass moves the driver of every pin
# over its slew limit one flavour faster. Each hold pass takes the worst
# paths to every endpoint with less than ECO_HOLD_TARGET ps of hold slack
# and moves each cell on them one flavour slower. A cell moves only while the
# other check keeps ECO_MARGIN ps of slack at its output. Super-low cells
# are kept within ECO_SLVT_SHARE percent of the cells that the
# specification's limit counts, which leave out taps, fill and decap.
set ::flavours {R L SL}
set block [ord::get_db_block]
set cells 0
set ::super_low 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr ::super_low
  }
}
set ::super_low_limit [expr {$cells * $::env(ECO_SLVT_SHARE) / 100}]
puts "ECO super-low cells $::super_low of $cells, at most $::super_low_limit"
source [file join [file dirname [info script]] top_slew.tcl]

# Returns the number of endpoints with less than target ps of slack and the
# output pins on their worst paths, up to ECO_PATHS paths an endpoint. With
# one path an endpoint, the next path to the same endpoint came up after
# each pass, and passes 4 to 6 on p20's routed database freed only four to
# six endpoints each. Path objects go stale with the first swap, so the
# pins are named.
proc failing_outputs {delay target} {
  set pins {}
  set endpoints {}
  set paths $::env(ECO_PATHS)
  set ends [find_timing_paths -path_delay $delay -slack_max $target \
    -group_path_count [expr {2000 * $paths}] -endpoint_path_count $paths -unique_paths_to_endpoint]
  foreach end $ends {
    dict set endpoints [get_full_name [get_property $end endpoint]] 1
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend pins [get_full_name $pin]
      }
    }
  }
  return [list [dict size $endpoints] $pins]
}

# A register's flavour also sets its own setup and hold times, which differ
# by up to about 5 ps between neighbouring flavours in the kit's tables. In
# a trial on p20e's routed database a hold pass moved an ingress register
# to the regular flavour and left its scan input with 1.9 ps, the step's
# worst hold. So a register moves only while its inputs keep
# ECO_REGISTER_MARGIN ps of hold, and of setup too when it moves slower.
proc inputs_keep_margin {cell step} {
  if {[get_pins -quiet [escaped [get_full_name $cell]]/CLK] eq ""} {
    return 1
  }
  set checks [expr {$step > 0 ? {slack_min} : {slack_min slack_max}}]
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      continue
    }
    foreach check $checks {
      set slack [get_property $pin $check]
      if {[string is double -strict $slack] && $slack < $::env(ECO_REGISTER_MARGIN)} {
        return 0
      }
    }
  }
  return 1
}

# Swaps each cell that drives one of the pins one flavour in step, +1 faster
# or -1 slower. Every cell is judged before the first swap, so that timing
# updates once a pass. A swap drops the extracted parasitics of the nets on
# the cell, and the next pass then read slacks down to -1,550 ps, so they
# are read again.
proc swap_flavours {pins step guard} {
  set chosen {}
  set ::previous {}
  foreach pin_name $pins {
    set pin [get_pins -quiet [escaped $pin_name]]
    if {$pin eq "" || [catch {get_cells -of_objects $pin} cell]} {
      continue
    }
    set name [get_full_name $cell]
    if {[dict exists $chosen $name] || [dict exists $::held $name] ||
        ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [get_property $cell ref_name] -> base flavour]} {
      continue
    }
    set index [expr {[lsearch $::flavours $flavour] + $step}]
    if {$index < 0 || $index >= [llength $::flavours]} {
      continue
    }
    set target $base[lindex $::flavours $index]
    if {$target eq "${base}SL" && $::super_low >= $::super_low_limit} {
      continue
    }
    if {[get_property $pin $guard] < $::env(ECO_MARGIN) || ![inputs_keep_margin $cell $step]} {
      continue
    }
    dict set chosen $name $target
    dict set ::previous $name [get_property $cell ref_name]
    if {$target eq "${base}SL"} {
      incr ::super_low
    } elseif {$flavour eq "SL"} {
      incr ::super_low -1
    }
  }
  dict for {name target} $chosen {
    replace_cell [get_cells [escaped $name]] $target
  }
  read_spef $::env(RESULTS_DIR)/5_2_eco.spef
  return [dict size $chosen]
}

# A hold pass that made p24's routed database slower left 58 pins over
# their slew limit, from 9 after the slew passes. So each cell that a hold
# pass moved slower and that then drives a pin over its limit goes back to
# its flavour and stays there.
set ::held {}
proc restore_slew {} {
  set restored 0
  foreach pin_name [lindex [slew_outputs $::env(REPORTS_DIR)/5_2_eco_slew.rpt] 1] {
    set name [get_full_name [get_cells -of_objects [get_pins [escaped $pin_name]]]]
    if {[dict exists $::previous $name] && ![dict exists $::held $name]} {
      set flavour [dict get $::previous $name]
      replace_cell [get_cells [escaped $name]] $flavour
      if {[string match *_SL $flavour]} {
        incr ::super_low
      }
      dict set ::held $name 1
      incr restored
    }
  }
  if {$restored} {
    read_spef $::env(RESULTS_DIR)/5_2_eco.spef
  }
  return $restored
}

foreach {check step guard} {setup 1 slack_min slew 1 slack_min hold -1 slack_max} {
  for {set pass 1} {$pass <= $::env(ECO_PASSES)} {incr pass} {
    switch $check {
      setup {lassign [failing_outputs max 0] failing pins}
      slew {lassign [slew_outputs $::env(REPORTS_DIR)/5_2_eco_slew.rpt] failing pins}
      hold {lassign [failing_outputs min $::env(ECO_HOLD_TARGET)] failing pins}
    }
    if {$failing == 0} {
      break
    }
    set swapped [swap_flavours $pins $step $guard]
    set restored [expr {$check eq "hold" ? [restore_slew] : 0}]
    puts [format "ECO %s pass %d: %d failing, %d cells swapped, %d restored for slew, %d super-low" \
      $check $pass $failing $swapped $restored $::super_low]
    if {$swapped == 0} {
      break
    }
  }
}
report_worst_slack -max
report_worst_slack -min
report_tns
puts "max slew violations [sta::max_slew_violation_count]"

# RESULTS
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_swap.odb
