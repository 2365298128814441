# BUILT TREE
# We walk the core clock from its port. Nets behind buffers only are the
# ungated tree, where hooks can hang. Below gates and buffers lie the sinks,
# each with the insertion delay of its view (none for a register), and
# their mean arrival is the target for every hook.
proc insertion_delay {master} {
  set view [lsearch -inline -glob $::env(SLOW_LIB_FILES) */${master}_slow.lib]
  if {$view eq ""} {
    return 0.0
  }
  set file [open $view]
  set text [read $file]
  close $file
  set pattern {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
  set sum 0.0
  set count 0
  foreach {match delay} [regexp -all -inline $pattern $text] {
    set sum [expr {$sum + $delay}]
    incr count
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

proc walk_clock {root} {
  set tree {}
  set sinks {}
  set nets {}
  set pending [list [list $root 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net gated
    set pending [lrange $pending 1 end]
    if {!$gated} {
      lappend tree $net
    }
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst getFirstOutput]
      if {[$inst findITerm GCLK] ne "NULL"} {
        lappend pending [list [$output getNet] 1]
      } elseif {[$iterm isClocked] || [[$inst getMaster] isBlock]} {
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        lappend sinks [list $pin [insertion_delay [[$inst getMaster] getName]]]
      } elseif {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [list [$output getNet] $gated]
      }
    }
  }
  return [list $tree $sinks $nets]
}

proc mean_arrival {sinks} {
  set sum 0.0
  foreach sink $sinks {
    lassign $sink pin insertion
    set sum [expr {$sum + [get_property $pin arrival_max_rise] + $insertion}]
  }
  return [expr {$sum / [llength $sinks]}]
}

# TREE BUFFER MOVES
# A tree buffer that lands on a partition moves 2 um clear of its north
# edge, or of its west or east edge where that lies within 10 um. Left
# there, the legalizer moved such buffers up to 40 um to the nearest free
# row, and chains across a bank that were cleared to the nearest edge ran
# back and forth between its sides. A buffer that the tree step's first
# legalization joined to a stream fence also leaves the fence's group before
# it moves. In run p19 such buffers stayed members, and the legalizer put
# them back into the first channel, up to 140 um from their loads.
set ::partition_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::partition_boxes [$inst getBBox]
  }
}

proc move_buffer {buffer x y} {
  set margin [ord::microns_to_dbu 2]
  set side [ord::microns_to_dbu 10]
  foreach box $::partition_boxes {
    if {$x <= [$box xMin] - $margin || $x >= [$box xMax] + $margin ||
        $y <= [$box yMin] - $margin || $y >= [$box yMax] + $margin} {
      continue
    }
    if {$x - [$box xMin] < $side} {
      set x [expr {[$box xMin] - $margin}]
    } elseif {[$box xMax] - $x < $side} {
      set x [expr {[$box xMax] + $margin}]
    } else {
      set y [expr {[$box yMax] + $margin}]
    }
    break
  }
  set group [$buffer getGroup]
  if {$group ne "NULL"} {
    $group removeInst $buffer
  }
  $buffer setLocation $x $y
}

# BUFFER CHAINS
# A chain of clock buffers runs from its start to its end along two legs,
# horizontal and vertical, where the last one stands. Buffer i of a chain of
# count stands at i / count of the way. The corner between the legs is the
# one that no partition covers, so that a chain into a channel runs through
# the north strip and down the channel, where its buffers join the stream
# fence. On the straight line of run p20 the chain to the first channel's
# valid register crossed u_bank0, and its last buffer was cleared to the
# bank's north edge, 152 um from the register. Nets and buffers take
# different names, since a Verilog module cannot declare a wire and an
# instance of one name.
set ::chain_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]

proc on_partition {x y} {
  foreach box $::partition_boxes {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc chain_buffers {stem input output first count start_x start_y x y} {
  set block [ord::get_db_block]
  set corner_x $x
  set corner_y $start_y
  if {[on_partition $corner_x $corner_y] && ![on_partition $start_x $y]} {
    set corner_x $start_x
    set corner_y $y
  }
  set first_leg [expr {abs($corner_x - $start_x) + abs($corner_y - $start_y)}]
  set length [expr {$first_leg + abs($x - $corner_x) + abs($y - $corner_y)}]
  for {set i $first} {$i < $first + $count} {incr i} {
    set buffer [odb::dbInst_create $block $::chain_buffer ${stem}_$i]
    [$buffer findITerm A] connect $input
    if {$i == $first + $count - 1} {
      set next $output
    } else {
      set next [odb::dbNet_create $block ${stem}_net_$i]
      $next setSigType CLOCK
    }
    [$buffer findITerm Y] connect $next
    set way [expr {$length * double($i) / $count}]
    if {$way <= $first_leg} {
      set share [expr {$first_leg > 0 ? $way / $first_leg : 0.0}]
      set buffer_x [expr {$start_x + ($corner_x - $start_x) * $share}]
      set buffer_y [expr {$start_y + ($corner_y - $start_y) * $share}]
    } else {
      set share [expr {($way - $first_leg) / ($length - $first_leg)}]
      set buffer_x [expr {$corner_x + ($x - $corner_x) * $share}]
      set buffer_y [expr {$corner_y + ($y - $corner_y) * $share}]
    }
    move_buffer $buffer [expr {round($buffer_x)}] [expr {round($buffer_y)}]
    $buffer setPlacementStatus PLACED
    set input $next
  }
}

# HOOK CHOICE
proc arrival_at_driver {net} {
  set driver [$net getFirstOutput]
  return [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
}

proc choose_hook {tree_nets x y target below step} {
  set best {}
  set best_cost 1e9
  foreach net $tree_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
    if {$distance > 300} {
      continue
    }
    set arrival [arrival_at_driver $net]
    set count [expr {max(int(ceil($distance / 50.0)), 1 + round(($target - $arrival - $below) / $step))}]
    set count [expr {max($count, 1)}]
    set error [expr {$arrival + $below + ($count - 1) * $step - $target}]
    set cost [expr {abs($error) + 0.05 * $distance + 2.0 * $count}]
    if {$cost < $best_cost} {
      set best [list $net $count]
      set best_cost $cost
    }
  }
  return $best
}

proc build_chain {name tree_net count x y} {
  set block [ord::get_db_block]
  for {set i 0} {[set old [$block findInst ${name}_hook_$i]] ne "NULL"} {incr i} {
    odb::dbInst_destroy $old
    set old_net [$block findNet ${name}_hook_net_$i]
    if {$old_net ne "NULL"} {
      odb::dbNet_destroy $old_net
    }
  }
  lassign [[[$tree_net getFirstOutput] getInst] getLocation] start_x start_y
  chain_buffers ${name}_hook $tree_net [$block findNet $name] 0 $count $start_x $start_y $x $y
}


# HOOK PASSES
# Each hook is a dict entry of its place, its sinks and the delay expected
# below its chain. Tree net and chain length are chosen for the arrival
# closest to the target. The delay below the chain is estimated in the
# first pass and measured in the next two, and each hook keeps its best
# choice.
proc hook_passes {hooks tree_nets target step} {
  set best [dict create]
  foreach pass {0 1 2 final} {
    dict for {name hook} $hooks {
      lassign $hook place sinks below
      if {$pass eq "final"} {
        set choice [lindex [dict get $best $name] 1]
      } else {
        set choice [choose_hook $tree_nets {*}$place $target $below $step]
      }
      dict set choices $name $choice
      build_chain $name {*}$choice {*}$place
    }
    estimate_parasitics -placement
    dict for {name hook} $hooks {
      lassign [dict get $choices $name] tree_net count
      set arrival [mean_arrival [lindex $hook 1]]
      set below [expr {$arrival - [arrival_at_driver $tree_net] - ($count - 1) * $step}]
      dict set hooks $name [lreplace $hook 2 2 $below]
      set error [expr {abs($arrival - $target)}]
      if {![dict exists $best $name] || $error < [lindex [dict get $best $name] 0]} {
        dict set best $name [list $error [dict get $choices $name]]
      }
      if {$pass eq "final"} {
        puts [format "Clock hook %s: %d buffers from %s, %.1f ps against %.1f ps" \
          $name $count [$tree_net getName] $arrival $target]
      }
    }
  }
}
