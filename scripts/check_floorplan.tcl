# TARGETS
# Keep-outs are the rows cut around each macro (MACRO_ROWS_HALO_X and _Y).
# Pin sides are given by port name prefix, and asynchronous inputs need no
# input delay. The top is held to its pin sides, layers and block orientation
# only, since its outline sets its utilization.
set targets {
  qle_bank {
    utilization 52 max_layer M5 supply_layer M5
    macro fakeram_256x64 macro_count 4 columns {MY R0} keepout {2.16 1.08}
    sides {
      evt_ top res_ top cfg_ top csr_ top stat_flags top scan_ top core_clk top rst_n top
    }
    sdc {
      constraints/qle_bank_func.sdc constraints/qle_bank_shift.sdc constraints/qle_bank_flow.sdc
    }
    asynchronous {}
  }
  qle_stats {
    utilization 50 max_layer M6 supply_layer M6
    macro fakeregfile_128x64 macro_count 6 columns {MY R0} keepout {2.16 1.08}
    sides {
      upd_ left host_ top snap_ top cfg_ top stat_flags top scan_ top core_clk top rst_n top
    }
    sdc {
      constraints/qle_stats_func.sdc constraints/qle_stats_shift.sdc constraints/qle_stats_flow.sdc
    }
    asynchronous {}
  }
  qle_top {
    utilization {} max_layer M7 supply_layer M9
    macro {qle_bank qle_stats} macro_count 5 columns {R0 R0} keepout {}
    sides {s_axis_ left m_axis_ right rec_ right ahb_ top scan_ bottom}
    sdc {constraints/qle_top_func.sdc constraints/qle_top_shift.sdc}
    asynchronous {core_rst_n fabric_rst_n}
  }
}

set failures 0
proc report {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# DATABASE
# The standard cells are read first, so that the constraints are in their
# units of picoseconds and femtofarads.
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7/lib/NLDM
foreach flavour {L R SL} {
  foreach file [lsort [glob -nocomplain $platform/asap7sc7p5t_*_${flavour}VT_SS_nldm_2*.lib*]] {
    read_liberty $file
  }
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set level [$block getName]
if {![dict exists $targets $level]} {
  puts "FAIL level: no targets for $level"
  exit 1
}
set target [dict get $targets $level]
set tech [[ord::get_db] getTech]

# FLOW SETTINGS
proc setting {level name} {
  foreach file [list flow/$level/config.mk flow/common.mk] {
    if {![file exists $file]} {
      continue
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {[regexp -line "^export\\s+$name\\s*\\??=\\s*(.*?)\\s*$" $text -> value]} {
      return $value
    }
  }
  return ""
}

set layer [setting $level MAX_ROUTING_LAYER]
report routing_layer [expr {$layer eq [dict get $target max_layer]}] \
  "MAX_ROUTING_LAYER is '$layer' (target [dict get $target max_layer])"

set wanted [dict get $target utilization]
if {$wanted ne ""} {
  set value [setting $level CORE_UTILIZATION]
  report utilization_setting [expr {$value ne "" && $value == $wanted}] \
    "CORE_UTILIZATION is '$value' (target $wanted)"
}

set keepout [dict get $target keepout]
if {[llength $keepout]} {
  set halo [list [setting $level MACRO_ROWS_HALO_X] [setting $level MACRO_ROWS_HALO_Y]]
  report keepout_setting [expr {$halo eq $keepout}] \
    "MACRO_ROWS_HALO_X and _Y are [join $halo { and }] um (target [join $keepout { and }])"
}

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore]} {
    lappend cells $inst
    if {[$master getType] in {CORE_SPACER} || [string match FILLER* [$master getName]]} {
      continue
    }
  } else {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
if {$wanted ne ""} {
  set percent [expr {100.0 * $cell_area / $core_area}]
  report utilization [expr {abs($percent - $wanted) <= 1.0}] \
    [format "%.1f%% of the core (target %s%% within one point)" $percent $wanted]
}

# MACROS
set masters [dict get $target macro]
set count 0
foreach inst $macros {
  if {[[$inst getMaster] getName] in $masters} {
    incr count
  }
}
report macro_count [expr {$count == [dict get $target macro_count] && $count == [llength $macros]}] \
  "$count of [llength $macros] macros are [join $masters { or }] (target [dict get $target macro_count])"

set grid [$tech getManufacturingGrid]
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend illegal "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
}
report macro_legal [expr {![llength $illegal]}] \
  [expr {[llength $illegal] ? [join [lsort -unique $illegal] {, }] : "all [llength $macros] fixed, inside the core, on grid and apart"}]

lassign [dict get $target columns] west_orient east_orient
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set wrong {}
foreach inst $macros {
  set box [$inst getBBox]
  set expected [expr {([$box xMin] + [$box xMax]) / 2 < $middle ? $west_orient : $east_orient}]
  if {[$inst getOrient] ne $expected} {
    lappend wrong "[$inst getName] is [$inst getOrient], not $expected"
  }
}
report macro_orientation [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? [join $wrong {, }] : "west column $west_orient, east column $east_orient"}]

if {[llength $keepout]} {
  set dbu [$tech getDbUnitsPerMicron]
  lassign $keepout halo_x halo_y
  set grow_x [expr {round($halo_x * $dbu) - 1}]
  set grow_y [expr {round($halo_y * $dbu) - 1}]
  set intruders 0
  foreach inst $macros {
    set box [$inst getBBox]
    set low_x [expr {[$box xMin] - $grow_x}]
    set high_x [expr {[$box xMax] + $grow_x}]
    set low_y [expr {[$box yMin] - $grow_y}]
    set high_y [expr {[$box yMax] + $grow_y}]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {$low_x < [$row_box xMax] && [$row_box xMin] < $high_x &&
          $low_y < [$row_box yMax] && [$row_box yMin] < $high_y} {
        incr intruders
      }
    }
  }
  report macro_keepout [expr {!$intruders}] \
    "$intruders placement rows reach into the keep-outs of $halo_x by $halo_y um"
}

# PINS
set die [$block getDieArea]
set layer_number [[$tech findLayer [dict get $target max_layer]] getRoutingLevel]
set sides [dict get $target sides]
set misplaced {}
set high {}
set unassigned 0
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side ""
  dict for {prefix edge} $sides {
    if {[string match $prefix* $name]} {
      set side $edge
      break
    }
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $layer_number} {
        lappend high $name
      }
      set on [dict create \
        left [expr {[$box xMin] == [$die xMin]}] right [expr {[$box xMax] == [$die xMax]}] \
        bottom [expr {[$box yMin] == [$die yMin]}] top [expr {[$box yMax] == [$die yMax]}]]
      if {$side eq ""} {
        incr unassigned
      } elseif {![dict get $on $side]} {
        lappend misplaced "$name not on the $side edge"
      }
    }
  }
  if {![llength [$bterm getBPins]]} {
    lappend misplaced "$name is not placed"
  }
  incr checked
}
report pin_sides [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] wrong, first: [lindex $misplaced 0]" : "$checked signal pins on their edges, $unassigned with no side target"}]
report pin_layers [expr {![llength $high]}] \
  "[llength [lsort -unique $high]] signal pins above [dict get $target max_layer]"

set supply_layer [dict get $target supply_layer]
set wrong {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set layers {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  if {$layers ne [list $supply_layer]} {
    lappend wrong "[$net getName] pins on {$layers}"
  }
}
report supply_pins [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? [join $wrong {, }] : "VDD and VSS pins on $supply_layer only"}]

# SUPPLY CONNECTION
# Cells that repair adds are joined to the supplies by the stored rules when
# the flow next runs global_connect, so we apply the rules first. Cells are not
# legal before detailed placement, so the grid is checked without them.
global_connect
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} &&
        ([$iterm getNet] eq "NULL" || ![[$iterm getNet] isSpecial])} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report supply_connected [expr {![llength $floating]}] \
  [expr {[llength $floating] ? "[llength $floating] supply pins on no supply net, first: [lindex $floating 0]" : "every supply pin on VDD or VSS"}]
foreach net {VDD VSS} {
  set passed [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
  report grid_$net $passed [expr {$passed ? "straps, rails and macros form one connected grid" : $message}]
}

# SCAN
# The next link of the chain from a net: the flop whose SI it reaches, or the
# scan_out port, through any buffers and inverters that repair has added.
proc chain_successor {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out"} {
        return scan_out
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

set plain {}
set scan_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
if {$level ne "qle_top"} {
  report scan_flops [expr {[llength $scan_flops] && ![llength $plain]}] \
    "[llength $scan_flops] scan flops, [llength $plain] plain flops or latches"

  # The enable may reach the flops through a buffer tree, but never inverted.
  set reached [dict create [[$block findBTerm scan_en] getNet] 0]
  set pending [dict keys $reached]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} $master]} {
        continue
      }
      set parity [expr {[dict get $reached $net] ^ [string match INV* $master]}]
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && ![dict exists $reached [$output getNet]]} {
          dict set reached [$output getNet] $parity
          lappend pending [$output getNet]
        }
      }
    }
  }
  set loose {}
  foreach flop $scan_flops {
    set net [[$flop findITerm SE] getNet]
    if {![dict exists $reached $net] || [dict get $reached $net]} {
      lappend loose [$flop getName]
    }
  }
  report scan_enable [expr {![llength $loose]}] "[llength $loose] scan flops off scan_en"

  set net [[$block findBTerm scan_in] getNet]
  set visited 0
  set ended 0
  while {$visited <= [llength $scan_flops]} {
    set next [chain_successor $net]
    if {$next eq "scan_out"} {
      set ended 1
      break
    }
    if {$next eq ""} {
      break
    }
    incr visited
    set net [[$next findITerm QN] getNet]
  }
  report scan_chain [expr {$ended && $visited == [llength $scan_flops]}] \
    "scan_in reaches [expr {$ended ? "scan_out" : "a dead end"}] through $visited of [llength $scan_flops] scan flops"
}

# CONSTRAINTS
# A partition's slow view comes from the stems in PARTITION_VIEWS.
foreach master [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]] {
  set file $platform/$master.lib
  foreach stem [expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) : ""}] {
    if {[file tail $stem] eq $master} {
      set file ${stem}_slow.lib
    }
  }
  if {[file exists $file]} {
    read_liberty $file
  } else {
    report liberty 0 "no Liberty view of $master"
  }
}

set first 1
foreach sdc [dict get $target sdc] {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  set unmatched [regexp -all -line {not found|matched nothing|no .* matched} $log]
  report sdc_names [expr {!$failed && !$unmatched}] \
    [expr {$failed ? "$sdc stops: $message" : "$sdc, $unmatched names that match nothing"}]

  # The first file is the functional mode, which the flow times. Asynchronous
  # inputs are bounded by set_max_delay and have no input delay.
  if {$first && !$failed} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks
    set log [utl::teeStringEnd]
    set flagged {}
    foreach line [split $log "\n"] {
      if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb finding]} {
        set current $finding
      } elseif {[regexp {^\s+(\S+)$} $line -> name] && [info exists current] &&
                $name ni [dict get $target asynchronous]} {
        dict lappend flagged $current $name
      }
    }
    set summary [lmap {finding names} $flagged {format "%d %s, first %s" [llength $names] $finding [lindex $names 0]}]
    report constrained [expr {![dict size $flagged]}] \
      [expr {[dict size $flagged] ? [join $summary {; }] : "check_setup is clean in $sdc"}]
  }
  set first 0
}

puts "[expr {$failures ? "FAIL" : "PASS"}] check_floorplan: $level, $failures failed"
if {$failures} {
  exit 1
}
