# STREAM LAYER
# The stream crosses each bank on M6 in straight runs with no pins, so M6
# keeps all its tracks. At the platform's 25% reduction most channel spans
# of the stream went round the banks through the north strip, up to 150 um
# of lower metal for a 75 um span, with slews up to 1.8 ns.
#
# The router also takes M6 for a transition layer, because the M6 pad of the
# via up to M7 (0.054 um) exceeds 0.8 of the M6 pitch, and it halves M6 in
# every gcell over a macro's M5 obstruction. Over a bank that left 4 of the
# 9 tracks in a gcell, and in run p20 the overflow passes sent 230 of the
# first channel's 587 data spans round the banks. So M6 is doubled after that
# cut by a negative adjustment, and the regions below halve it again outside
# the partitions.
set_global_routing_layer_adjustment M6 -1.0

# REGIONS OUTSIDE THE PARTITIONS
# A region's first and last gcell rows and columns get a reduction of their
# own, which wraps round on the power grid's fully blocked rows, so each
# region starts and ends 10 dbu into a gcell row, where that reduction is
# zero.
set block [ord::get_db_block]
set tile [$block getGCellTileSize]
set rows [expr {[[$block getDieArea] yMax] / $tile}]
set bottom [expr {$tile - 10}]
set top [expr {($rows - 1) * $tile + 10}]

proc restore_stream_layer {x_low y_low x_high y_high} {
  set region [lmap coordinate [list $x_low $y_low $x_high $y_high] {ord::dbu_to_microns $coordinate}]
  set_global_routing_region_adjustment $region -layer M6 -adjustment 0.5
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set x 0
foreach partition [lsort -integer -index 0 $partitions] {
  lassign $partition x_low y_low x_high y_high
  restore_stream_layer $x $bottom $x_low $top
  restore_stream_layer $x_low [expr {$y_high / $tile * $tile - 10}] $x_high $top
  restore_stream_layer $x_low $bottom $x_high [expr {($y_low / $tile + 2) * $tile + 10}]
  set x $x_high
}
restore_stream_layer $x $bottom [[$block getDieArea] xMax] $top
