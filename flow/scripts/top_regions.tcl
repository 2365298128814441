# FENCE
# Fences the cells of the given units between x_low and x_high, from y_high
# down by the given height.
proc fence {block units x_low x_high y_high height} {
  set name [lindex $units 0]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x_low [expr {$y_high - $height}] $x_high $y_high
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach unit $units {
      if {[string match $unit/* [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts [format "Region %s: %d cells in %.2f x %.2f um" $name $members \
    [ord::dbu_to_microns [expr {$x_high - $x_low}]] [ord::dbu_to_microns $height]]
}

# STREAM BAND
# The stream crosses each bank on M6, the one layer left to the top there.
# Its band is as tall as its wires need at STREAM_TRACK_SHARE of the M6
# tracks, and each stream register fills the band's height, so that the
# wires leave the registers spread over it.
set block [ord::get_db_block]
set bits 0
set stage_area 0
foreach inst [$block getInsts] {
  if {[string match u_stream_channel1/* [$inst getName]]} {
    set master [$inst getMaster]
    set stage_area [expr {$stage_area + [$master getWidth] * [$master getHeight]}]
    if {[$master isSequential]} {
      incr bits
    }
  }
}
set pitch [[[[ord::get_db] getTech] findLayer M6] getPitch]
set band [expr {round($bits * $pitch / ($::env(STREAM_TRACK_SHARE) / 100.0))}]

# A fence as wide as the channel held the registers at the placement density
# in the band's upper half, and the wires over the banks overflowed there.
# Each fence is therefore only as wide as the stage needs at
# STREAM_UTILIZATION over the band's height.
set stage_width [expr {round($stage_area / $band / ($::env(STREAM_UTILIZATION) / 100.0))}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set stage_width [expr {($stage_width / $site_width + 1) * $site_width}]

# INGRESS REGISTER
# The ingress register stands on the west edge over the band's height, next
# to the s_axis_ pins. The band's top lies STREAM_CLEARANCE below the banks'
# north edges, where the banks' pins, the merge's result queues and the
# vertical wires into the north strip meet.
set core [$block getCoreArea]
set bank [[$block findInst u_bank0] getBBox]
set band_top [expr {[$bank yMax] - [ord::microns_to_dbu $::env(STREAM_CLEARANCE)]}]
fence $block u_stream_ingress [$core xMin] [expr {[$core xMin] + $stage_width}] $band_top $band

# CHANNEL REGISTERS
# Stream registers 1 to 3 stand in the channels between the banks, so that
# each span of the stream crosses one bank. The band ends at the north edge
# of the banks, where the stream passes above u_stats further east.
set halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
for {set k 1} {$k <= 3} {incr k} {
  set west [[$block findInst u_bank[expr {$k - 1}]] getBBox]
  set east [[$block findInst u_bank$k] getBBox]
  set middle [expr {([$west xMax] + [$east xMin]) / 2}]
  fence $block u_stream_channel$k [expr {$middle - $stage_width / 2}] [expr {$middle + $stage_width / 2}] \
    $band_top $band
}

# EGRESS REGISTER
# The egress register stands above the west end of u_stats, over the full
# height between the partition and the core's north edge. In the east strip
# the span from the third channel was 136 um, and repair gave each of its
# 589 wires two BUFx12f repeaters, which crowded the third and fourth
# channels. Here each span of the stream is about as long as a bank is wide.
set stats [[$block findInst u_stats] getBBox]
set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
set egress_height [expr {[$core yMax] - [$stats yMax] - $halo_y}]
set egress_width [expr {round($stage_area / $egress_height / ($::env(STREAM_UTILIZATION) / 100.0))}]
set egress_width [expr {($egress_width / $site_width + 1) * $site_width}]
fence $block u_stream_egress [$stats xMin] [expr {[$stats xMin] + $egress_width}] [$core yMax] $egress_height

# PARSER FENCE
# The parser fills the west strip beside the ingress register. Left free, the
# placer put parts of it in the north strip, and every net between the parts
# crossed the strip above u_bank0, which global routing could not fit.
set first [[$block findInst u_bank0] getBBox]
fence $block u_parser [expr {[$core xMin] + $stage_width + $halo}] [expr {[$first xMin] - $halo}] \
  [$core yMax] [$core dy]

# REGISTER AND DISTRIBUTOR FENCE
# The register block, which reads the parser's event counters, and the
# distributor stand in the north strip at the west end, next to the west
# strip. The fence is only as wide as their cells need at
# STRIP_UTILIZATION. Over both first banks it left the merge's result
# queues for those banks no room, and the placer put them in the channel
# tops, where the stream's wires already crowd.
set north_height [expr {[$core yMax] - [$first yMax] - $halo_y}]
set control_area 0
foreach inst [$block getInsts] {
  set unit [lindex [split [$inst getName] /] 0]
  if {$unit eq "u_registers" || $unit eq "u_distributor"} {
    set master [$inst getMaster]
    set control_area [expr {$control_area + [$master getWidth] * [$master getHeight]}]
  }
}
set control_width [expr {round($control_area / $north_height / ($::env(STRIP_UTILIZATION) / 100.0))}]
set control_width [expr {($control_width / $site_width + 1) * $site_width}]
fence $block {u_registers u_distributor} [$first xMin] [expr {[$first xMin] + $control_width}] \
  [$core yMax] $north_height
