# FENCES LIFTED
# The fences of the parser, the ingress register and the egress register
# serve global placement only. Legalizing the parser's 60,000 cells as a
# group took ten minutes a run, against under two without it, and the
# ingress register's fence cannot hold the 2,400 hold buffers of the s_axis_
# inputs (DPL-0016). In run p27 the legalizer could not place the egress
# register's cells in their fence (DPL-0017), although its group filled only
# 63.7% of it and still failed with the fence 1.8 um wider. Without the
# fence 243 of its 1,180 cells end outside it, and none moves over 64 um.
# The fences of the channel stages and of the register block stay.
set block [ord::get_db_block]
foreach name {u_parser u_stream_ingress u_stream_egress} {
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    continue
  }
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# BUFFERS IN THE FENCES
# Repair and clock buffers join no group, and the legalizer cannot move one
# out of a stream fence that is taller than its reach (DPL-0036). Every
# ungrouped cell that stands in a fence joins the fence's group instead, if
# it is a top-level cell or belongs to a unit of the fence. Global placement
# also leaves some cells of other units in a fence, such as the merge's
# result queues at the tops of the channels. Joined, they crowded the stream
# registers and the routing there, so they stay out and are legalized
# outside.
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  set units {}
  foreach inst [$group getInsts] {
    set unit [lindex [split [$inst getName] /] 0]
    if {$unit ni $units} {
      lappend units $unit
    }
  }
  set joined 0
  foreach box [$region getBoundaries] {
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![[$inst getMaster] isCore]} {
        continue
      }
      set path [split [$inst getName] /]
      if {[llength $path] > 1 && [lindex $path 0] ni $units} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr joined
      }
    }
  }
  puts "Region [$region getName]: $joined cells joined"
}

# CHANNEL KEEP-OUTS
# Beside each stream fence the channel rows keep strips of about 1.6 um,
# where global placement put the merge's result queues, and the vertical
# routing at the channel tops overflowed. A merge fence in the north strip
# made global placement diverge, so these strips are blocked for
# legalization only, between the row-end cells and the fence, over the
# band's height. The channel tops above the band stay open. Blocked in run
# p20, they moved the merge's result queue for u_bank0 just above the first
# channel, where the cells then filled 62% of the rows and detailed routing
# left 1,892 violations.
set row_end [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getWidth]
for {set k 1} {$k <= 3} {incr k} {
  set west [[$block findInst u_bank[expr {$k - 1}]] getBBox]
  set east [[$block findInst u_bank$k] getBBox]
  set fence [lindex [[$block findRegion u_stream_channel$k] getBoundaries] 0]
  set rows_west [$east xMin]
  set rows_east [$west xMax]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [$west xMax] && [$box xMax] <= [$east xMin]} {
      set rows_west [expr {min($rows_west, [$box xMin])}]
      set rows_east [expr {max($rows_east, [$box xMax])}]
    }
  }
  set strips [list [list [expr {$rows_west + $row_end}] [$fence xMin]] \
                   [list [$fence xMax] [expr {$rows_east - $row_end}]]]
  foreach strip $strips {
    lassign $strip x_low x_high
    set present 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$area xMin] == $x_low && [$area xMax] == $x_high} {
        set present 1
      }
    }
    if {!$present} {
      odb::dbBlockage_create $block $x_low [$fence yMin] $x_high [$fence yMax]
    }
  }
}
