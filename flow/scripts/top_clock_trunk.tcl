# CLOCK TRUNK
# The tree builder feeds its register tree from the clock port through a
# chain of delay buffers, beside the tree that carries the clock gates, so a
# path between a gated and an ungated register shares no clock cell and
# carries both clock paths' derates in full. These procedures hang the
# chain's tail on a buffer of the gate tree instead, where the chain's
# arrival matches the buffer's, and remove the buffers ahead of it.

# Returns the chain of delay buffers from the clock port to the register
# tree's root buffer.
proc register_chain {} {
  set block [ord::get_db_block]
  set inst ""
  foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    if {[string match delaybuf_* [[$iterm getInst] getName]]} {
      set inst [$iterm getInst]
    }
  }
  set chain {}
  while {[string match delaybuf_* [$inst getName]]} {
    lappend chain $inst
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal]} {
        set inst [$load getInst]
      }
    }
  }
  puts "Register tree chain: [llength $chain] delay buffers ahead of [$inst getName]"
  return $chain
}

proc arrival {pin} {
  estimate_parasitics -placement
  report_worst_slack -max
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Returns the index of the arrival nearest the target.
proc nearest {arrivals target} {
  set best 0
  for {set i 1} {$i < [llength $arrivals]} {incr i} {
    if {abs([lindex $arrivals $i] - $target) < abs([lindex $arrivals $best] - $target)} {
      set best $i
    }
  }
  return $best
}

# Feeds the chain from the source buffer at the point whose arrival at SS
# comes nearest the source's output, plus the delay of the new wire from
# the source, which is measured on a first connection.
proc hang_register_tree {chain source} {
  set_wire_rc -clock -layer M5
  set block [ord::get_db_block]
  set source_net [[[$block findInst $source] findITerm Y] getNet]
  set target [arrival $source/Y]
  set arrivals [lmap inst $chain {get_property [get_pins [$inst getName]/A] arrival_max_rise}]
  set first [nearest $arrivals $target]
  set input [[lindex $chain $first] findITerm A]
  $input disconnect
  $input connect $source_net
  set wire [expr {[arrival [[lindex $chain $first] getName]/A] - $target}]
  set count [expr {max($first, [nearest $arrivals [expr {$target + $wire}]])}]
  if {$count > $first} {
    $input disconnect
    [[lindex $chain $count] findITerm A] disconnect
    [[lindex $chain $count] findITerm A] connect $source_net
  }
  foreach buffer [lrange $chain 0 [expr {$count - 1}]] {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  # Estimate the changed nets once more, since the repairs that follow
  # stopped with EST-0104 on their stale placement estimate.
  estimate_parasitics -placement
  puts [format "Clock trunk: %s at %.1f ps, wire %.1f ps, %d chain buffers taken out" \
    $source $target $wire $count]
}
