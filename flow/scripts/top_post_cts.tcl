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

# BRANCH BUFFERS
# The tree builder stops branching at 15 sinks and leaves the last branch
# buffer at its H-tree point, up to 110 um from the leaf buffers that it
# drives, which then saw up to 280 ps of slew. We move each tree buffer
# that drives several loads lying more than 30 um away to the middle of
# them, from the leaves up, so that the long wire carries one buffer input
# instead of a cluster of them. Delay chains and the root buffer at the
# clock port stay where they are.
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]
set clock_nets [lindex [walk_clock $clock_net] 2]
foreach net [lreverse $clock_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] findITerm GCLK] ne "NULL"} {
    continue
  }
  set buffer [$driver getInst]
  if {[[$buffer findITerm A] getNet] eq $clock_net} {
    continue
  }
  set loads [lsearch -all -inline -not [$net getITerms] $driver]
  if {[llength $loads] < 2} {
    continue
  }
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  lassign [$buffer getLocation] buffer_x buffer_y
  if {[ord::dbu_to_microns [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]] > 30} {
    move_buffer $buffer $x $y
  }
}

# LONG TREE WIRES
# The tree builder leaves wires of up to 140 um between its levels. Their
# delay grows with the square of their length and moves with the corner and
# the routed layer unlike a buffer's, so branches balanced on placement
# parasitics at SS came 300 ps apart in sign-off. Every load more than
# 60 um from its driver is therefore fed through repeaters, one at least
# every 50 um, and the loads within 25 um of it share the last. The tree
# builder's dummy loads that lie that far move beside their driver instead.
set repeater_reach [ord::microns_to_dbu 60]
set ::repeater_spacing 50.0
set group_radius [ord::microns_to_dbu 25]

proc build_repeaters {net name group driver_x driver_y} {
  set block [ord::get_db_block]
  set x 0
  set y 0
  foreach iterm $group {
    lassign [$iterm getAvgXY] found load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set x [expr {$x / [llength $group]}]
  set y [expr {$y / [llength $group]}]
  set length [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
  set count [expr {max(1, int(ceil($length / $::repeater_spacing)))}]
  set group_net [odb::dbNet_create $block ${name}_net_$count]
  $group_net setSigType CLOCK
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $group_net
  }
  chain_buffers $name $net $group_net 1 $count $driver_x $driver_y $x $y
  return $count
}

set repeaters 0
set repeated_nets 0
foreach net [lindex [walk_clock $clock_net] 2] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found driver_x driver_y
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set driver_x [$box xCenter]
    set driver_y [$box yCenter]
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    set inst [$iterm getInst]
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      if {$distance > $repeater_reach} {
        move_buffer $inst $driver_x $driver_y
      }
      continue
    }
    lappend loads [list $iterm $x $y $distance]
  }
  set loads [lsort -integer -decreasing -index 3 $loads]
  set base [string map {/ _ . _ \\ {} [ _ ] _} [$net getName]]_repeater
  set groups 0
  while {[llength $loads] && [lindex $loads 0 3] > $repeater_reach} {
    lassign [lindex $loads 0] seed seed_x seed_y
    set group {}
    set rest {}
    foreach load $loads {
      lassign $load iterm x y distance
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $group_radius && $distance > $repeater_reach / 2} {
        lappend group $iterm
      } else {
        lappend rest $load
      }
    }
    set loads $rest
    incr repeaters [build_repeaters $net ${base}_$groups $group $driver_x $driver_y]
    incr groups
  }
  if {$groups} {
    incr repeated_nets
  }
}
puts "Long tree wires: $repeaters repeaters on $repeated_nets nets"

estimate_parasitics -placement
lassign [walk_clock $clock_net] tree_nets register_sinks
set target [mean_arrival $register_sinks]
puts [format "Core clock: %d sinks at %.1f ps on %d tree nets" \
  [llength $register_sinks] $target [llength $tree_nets]]

# BRANCHES OFF TARGET
# The tree builder balances its branches to about 150 ps here, and the
# split wires above move the east further. Each ungated leaf buffer and each
# clock gate whose registers' mean arrival lies more than 30 ps from the
# target comes off the tree here, and hangs on a hook like the others. The
# tree builder's dummy loads, buffers without an output net, do not count
# against a leaf.
set moved 0
foreach net $tree_nets {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set branch [$output getNet]
    if {[$inst findITerm GCLK] eq "NULL"} {
      set leaf 1
      foreach load [$branch getITerms] {
        set load_output [[$load getInst] getFirstOutput]
        if {$load_output eq "NULL" || [$load_output getNet] eq "NULL"} {
          continue
        }
        if {[$load isInputSignal] && (![$load isClocked] || [[$load getInst] findITerm GCLK] ne "NULL")} {
          set leaf 0
        }
      }
      if {!$leaf} {
        continue
      }
    }
    set registers [lindex [walk_clock $branch] 1]
    if {[llength $registers] == 0 || abs([mean_arrival $registers] - $target) <= 30} {
      continue
    }
    set branch_net [odb::dbNet_create $block [string map {/ _ . _ \\ {} [ _ ] _} [$inst getName]]_branch]
    $branch_net setSigType CLOCK
    $iterm disconnect
    $iterm connect $branch_net
    incr moved
  }
}
lassign [walk_clock $clock_net] tree_nets
puts "Branches off target: $moved"

# HOOKS
# Each net that top_pre_cts.tcl or the step above left without a driver is
# fed from the tree through a chain of buffers. The chain starts at the
# driver of a tree net and ends beside the hooked pins, with a buffer for
# every 50 um of the way so that its wires keep their slew, and more where
# the arrival asks for delay. Tree net and chain length are chosen for the
# arrival closest to the target. The delay below the chain is estimated in
# the first pass and measured in the next two, and each hook keeps its best
# choice.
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

set chain_step 25.0
set hooks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] ne "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set name [$net getName]
  set place($name) [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
  set sinks($name) [lindex [walk_clock $net] 1]
  set below($name) 60.0
  set best_error($name) 1e9
  lappend hooks $name
}

foreach pass {0 1 2 final} {
  foreach name $hooks {
    if {$pass eq "final"} {
      set choice($name) $best_choice($name)
    } else {
      set choice($name) [choose_hook $tree_nets {*}$place($name) $target $below($name) $chain_step]
    }
    build_chain $name {*}$choice($name) {*}$place($name)
  }
  estimate_parasitics -placement
  foreach name $hooks {
    lassign $choice($name) tree_net count
    set arrival [mean_arrival $sinks($name)]
    set below($name) [expr {$arrival - [arrival_at_driver $tree_net] - ($count - 1) * $chain_step}]
    if {abs($arrival - $target) < $best_error($name)} {
      set best_error($name) [expr {abs($arrival - $target)}]
      set best_choice($name) $choice($name)
    }
    if {$pass eq "final"} {
      puts [format "Clock hook %s: %d buffers from %s, %.1f ps" $name $count [$tree_net getName] $arrival]
    }
  }
}
global_connect
detailed_placement

# CONSTRAINTS WITH THE TREE
# Port delays count from the mean clock arrival only once the tree is built.
# ORFS has unset SDC_FILE by this step, so the path comes under our own name.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
# Setup repair is bounded, so that a pass with misses left in the RTL still
# reaches the layout. Hold repair runs to the end. TREE_REPAIR names the
# repairs to run.
if {"setup" in $::env(TREE_REPAIR)} {
  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations 600 -verbose
}
if {"hold" in $::env(TREE_REPAIR)} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
detailed_placement
check_placement -verbose
