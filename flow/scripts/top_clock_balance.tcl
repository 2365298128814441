# GATE BALANCE
# The tree step repeats every clock wire over 60 um, so the far branches of
# a wide gate's tree arrive later than its near ones. On p20's tree the
# second parser stage's registers came in two groups at 645 and 701 ps, and
# the routed worst path ran from the late group into the walker's records at
# 645 ps. Below each gate whose leaves spread more than BALANCE_SPREAD ps,
# every early leaf buffer gets delay buffers ahead of it until it meets the
# latest leaf, and the gate is then hooked again so that its registers' mean
# arrival meets the target of the tree step. The new buffers are left for
# the caller to legalize.
source [file join [file dirname [info script]] top_clock_chains.tcl]

proc leaf_arrivals {root} {
  set leaves {}
  foreach net [lindex [walk_clock $root] 2] {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [$iterm isClocked] && [[$iterm getInst] findITerm GCLK] eq "NULL"} {
        lappend sinks [list [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] 0.0]
      }
    }
    if {[llength $sinks]} {
      lappend leaves [list $net [mean_arrival $sinks]]
    }
  }
  return $leaves
}

proc pad_leaf {net count} {
  set block [ord::get_db_block]
  set driver [[$net getFirstOutput] getInst]
  set input [$driver findITerm A]
  set feed [$input getNet]
  set name [string map {/ _ . _ \\ {} [ _ ] _} [$driver getName]]_pad
  set first 1
  while {[$block findInst ${name}_$first] ne "NULL"} {
    incr first
  }
  set padded [odb::dbNet_create $block ${name}_net_[expr {$first + $count - 1}]]
  $padded setSigType CLOCK
  $input disconnect
  $input connect $padded
  lassign [$driver getLocation] x y
  chain_buffers $name $feed $padded $first $count $x $y $x $y
}

proc branch_net {gate} {
  set clock [$gate findITerm CLK]
  set net [$clock getNet]
  if {[string match *_hook_* [[[$net getFirstOutput] getInst] getName]]} {
    return $net
  }
  set branch [odb::dbNet_create [ord::get_db_block] \
    [string map {/ _ . _ \\ {} [ _ ] _} [$gate getName]]_branch]
  $branch setSigType CLOCK
  $clock disconnect
  $clock connect $branch
  return $branch
}

set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]
set target [mean_arrival [lindex [walk_clock $clock_net] 1]]
set step 27.0

# PAD EARLY LEAVES
set balanced {}
foreach net [lindex [walk_clock $clock_net] 2] {
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if {![$iterm isInputSignal] || [$gate findITerm GCLK] eq "NULL"} {
      continue
    }
    set leaves [leaf_arrivals [[$gate findITerm GCLK] getNet]]
    set arrivals [lsort -real [lmap leaf $leaves {lindex $leaf 1}]]
    set late [lindex $arrivals end]
    if {[llength $leaves] < 2 || $late - [lindex $arrivals 0] <= $::env(BALANCE_SPREAD)} {
      continue
    }
    set pads 0
    foreach leaf $leaves {
      lassign $leaf leaf_net arrival
      set count [expr {round(($late - $arrival) / $step)}]
      if {$count > 0 && [[[$leaf_net getFirstOutput] getInst] findITerm GCLK] eq "NULL"} {
        pad_leaf $leaf_net $count
        incr pads $count
      }
    }
    puts [format "Gate balance %s: leaves %.1f to %.1f ps, %d buffers" \
      [$gate getName] [lindex $arrivals 0] $late $pads]
    lappend balanced $gate
  }
}
estimate_parasitics -placement

# HOOKS AGAIN
# Each balanced gate takes a new hook chain, chosen as in the tree step, from
# a tree net that none of the balanced gates' own chains drive.
set tree_nets {}
foreach net [lindex [walk_clock $clock_net] 0] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && ![string match *_hook_* [[$driver getInst] getName]]} {
    lappend tree_nets $net
  }
}
set hooks [dict create]
foreach gate $balanced {
  set clock_arrival [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
  set net [branch_net $gate]
  set sinks [lindex [walk_clock $net] 1]
  dict set hooks [$net getName] [list [$gate getLocation] $sinks \
    [expr {[mean_arrival $sinks] - $clock_arrival}]]
}
hook_passes $hooks $tree_nets $target 25.0
