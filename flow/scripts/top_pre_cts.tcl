# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M2 to M5 with 19 to 46, so we estimate them as M5.
set_wire_rc -clock -layer M5

# LEGALIZATION WITH FENCES
# The tree's buffers join no group, and the legalizer that follows the tree
# in the stock step cannot move one out of a stream fence (DPL-0036). The
# tree also drops buffers over the partitions, whose nearest free rows lie
# beyond the legalizer's default reach. Every legalization of this step
# therefore first adds the ungrouped cells in each fence to the fence's
# group, and takes the reach of the placement step.
set ::fence_buffers [file join [file dirname [info script]] top_fence_buffers.tcl]
rename ::detailed_placement ::detailed_placement_stock
proc ::detailed_placement {args} {
  source $::fence_buffers
  ::detailed_placement_stock {*}$::env(LEGALIZER_REACH) {*}$args
}

# CLOCK HOOKS
# The tree builder cannot balance a sink that carries a delay of its own
# below its clock pin, or one that stands far from the others. Each group of
# such sinks moves here to a clock net of its own, left without a driver,
# and top_post_cts.tcl hangs that net on the built tree through buffers, at
# the arrival that balances it.
proc move_to_net {name iterms} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  return $net
}

# PARTITIONS
# The tree builder puts the partitions on its macro tree and delays the
# whole register tree to their insertion delay, but not the clock gates
# beside them, which left registers of one unit 170 ps apart.
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      move_to_net [$inst getName]_clock [list $iterm]
    }
  }
}

# STREAM STAGE BRANCHES
# Each stream stage clocks its 587 data registers through one clock gate, in
# a fence about 4 um wide and 78 um tall. The tree builder's leaves there
# reached 30 um along the channel and broke the 60 ps clock slew limit, and
# its macro tree hung gates of three channels on one leaf. We build each
# stage's branch ourselves: the gate and a spine buffer at the middle of the
# registers, and one leaf buffer for each run of registers up the channel.
# The gate hangs on a hook of its own. So does the stage's one ungated
# register, which the tree builder had put on a leaf that crossed the die.
set clock_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set leaf_registers 40

proc build_stream_branch {gate clock_buffer leaf_registers} {
  set block [ord::get_db_block]
  set stage [lindex [split [$gate getName] /] 0]
  set gated_net [[$gate findITerm GCLK] getNet]
  set registers {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend registers [list $iterm $x $y]
    }
  }
  set registers [lsort -integer -index 2 $registers]
  set count [llength $registers]
  set x_middle [expr {round([::tcl::mathop::+ {*}[lmap r $registers {lindex $r 1}]] / double($count))}]
  set y_middle [lindex $registers [expr {$count / 2}] 2]

  # Gate and spine
  # Nets and buffers take different names, since a Verilog module cannot
  # declare a wire and an instance of one name.
  $gate setLocation $x_middle $y_middle
  set spine_net [odb::dbNet_create $block ${stage}_clock_spine_net]
  $spine_net setSigType CLOCK
  set spine [odb::dbInst_create $block $clock_buffer ${stage}_clock_spine]
  [$spine findITerm A] connect $gated_net
  [$spine findITerm Y] connect $spine_net
  $spine setLocation $x_middle $y_middle
  $spine setPlacementStatus PLACED

  # Leaves
  set leaves [expr {($count + $leaf_registers - 1) / $leaf_registers}]
  for {set i 0} {$i < $leaves} {incr i} {
    set first [expr {$i * $count / $leaves}]
    set last [expr {($i + 1) * $count / $leaves - 1}]
    set run [lrange $registers $first $last]
    set leaf [odb::dbInst_create $block $clock_buffer ${stage}_clock_leaf_$i]
    [$leaf findITerm A] connect $spine_net
    [$leaf findITerm Y] connect [move_to_net ${stage}_clock_leaf_net_$i [lmap r $run {lindex $r 0}]]
    set x [expr {round([::tcl::mathop::+ {*}[lmap r $run {lindex $r 1}]] / double([llength $run]))}]
    set y [lindex $run [expr {[llength $run] / 2}] 2]
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
  }
  puts "Stream branch $stage: $count registers on $leaves leaves"
}

foreach inst [$block getInsts] {
  if {[string match u_stream_*/u_data_gate.* [$inst getName]] && [$inst findITerm GCLK] ne "NULL"} {
    build_stream_branch $inst $clock_buffer $leaf_registers
    set stage [lindex [split [$inst getName] /] 0]
    move_to_net ${stage}_clock_gate [list [$inst findITerm CLK]]
  }
}
foreach iterm [$clock_net getITerms] {
  set stage [lindex [split [[$iterm getInst] getName] /] 0]
  if {[string match u_stream_* $stage] && [$iterm isInputSignal]} {
    move_to_net ${stage}_clock_register [list $iterm]
  }
}
global_connect
