source [file join [file dirname [info script]] top_clock_chains.tcl]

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
# the arrival asks for delay.
set hooks [dict create]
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
  set place [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
  dict set hooks [$net getName] [list $place [lindex [walk_clock $net] 1] 60.0]
}
hook_passes $hooks $tree_nets $target 25.0
source [file join [file dirname [info script]] top_clock_balance.tcl]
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
