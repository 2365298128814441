# STREAM ORDER
# The stream stages from the first channel on stand their registers in one
# order over their fences' height, so that each span of the stream runs
# straight across its bank on M6. With the registers where global placement
# left them, global routing took most spans round the banks through the
# north strip, with up to 150 um of lower metal for a 75 um span. Each
# register's output inverter goes beside it, and the legalizer that follows
# settles both on free sites. The ingress register keeps the place that
# global placement gave it beside the parser cells that it feeds. Ordered
# there too, its 588 wires into the parser ran up and down the west edge,
# and global routing of run p18 overflowed there by over 3,000.
set block [ord::get_db_block]
# The flow sources this file inside a procedure, so the row facts that the
# procedures below share are global.
set ::row_orient [dict create]
foreach row [$block getRows] {
  dict set ::row_orient [[$row getBBox] yMin] [$row getOrient]
}
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::core_low [[$block getCoreArea] yMin]

# Bits in stream order: valid, last, user, then each byte of data with its
# keep bit. The ports carry the same names with t in place of out_.
set order {valid last}
for {set i 0} {$i < 10} {incr i} {
  lappend order user\[$i\]
}
for {set byte 0} {$byte < 64} {incr byte} {
  for {set i [expr {8 * $byte}]} {$i < 8 * $byte + 8} {incr i} {
    lappend order data\[$i\]
  }
  lappend order keep\[$byte\]
}

# Returns the inverter that the register drives, or an empty string.
proc output_inverter {flop} {
  set net [[$flop findITerm QN] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $flop && [string match INV* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  return ""
}

# Each span's inverter drives at least three-fold. On run p20's routed
# parasitics, spans of about 75 um driven by the one-fold inverters that
# placement repair had kept read slews of 128 to 311 ps at SS, and 58 to
# 127 ps with three-fold ones. Spans that global routing had taken round a
# bank stayed over the 320 ps limit either way.
proc size_inverter {inverter} {
  set master [[$inverter getMaster] getName]
  if {[regexp {^INVx[12]_(.*)$} $master -> flavour]} {
    $inverter swapMaster [[ord::get_db] findMaster INVx3_$flavour]
  }
}

# Stands bit j of the stage at (j + 1/2) / bits of the fence's height,
# snapped to its row, and returns the unsnapped heights. The registers of
# one row stand side by side from the fence's west edge, each with its
# inverter east of it.
proc order_stage {block stage order} {
  global row_orient row_height core_low
  set fence [lindex [[$block findRegion $stage] getBoundaries] 0]
  set registers [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp "^$stage/out_(\[a-z\]+(\\\[\[0-9\]+\\\])?)\\$" $name -> bit] && [[$inst getMaster] isSequential]} {
      dict set registers $bit $inst
    }
  }
  set bits [llength $order]
  set heights {}
  set last_row -1
  for {set j 0} {$j < $bits} {incr j} {
    set flop [dict get $registers [lindex $order $j]]
    set y [expr {int([$fence yMin] + ($j + 0.5) * [$fence getDY] / $bits)}]
    lappend heights $y
    set row_low [expr {$core_low + ($y - $core_low) / $row_height * $row_height}]
    if {$row_low + $row_height > [$fence yMax]} {
      set row_low [expr {$row_low - $row_height}]
    }
    if {$row_low != $last_row} {
      set x [$fence xMin]
      set last_row $row_low
    }
    set inverter [output_inverter $flop]
    if {$inverter ne ""} {
      size_inverter $inverter
    }
    foreach inst [list $flop $inverter] {
      if {$inst eq ""} {
        continue
      }
      $inst setOrient [dict get $row_orient $row_low]
      $inst setLocation $x $row_low
      set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
  }
  return $heights
}

# Places the egress ports on the east edge at the heights of their bits, on
# M4 tracks, each as large as before.
proc place_stream_pins {block prefix order heights x} {
  set track [[[ord::get_db_tech] findLayer M4] getPitch]
  foreach bit $order y $heights {
    set bterm [$block findBTerm $prefix[string map {\[ \\\[ \] \\\]} $bit]]
    if {$bterm eq "NULL"} {
      set bterm [$block findBTerm $prefix$bit]
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set y [expr {($y / $track) * $track + $track / 4}]
    place_pin -pin_name [$bterm getName] -layer M4 -force_to_die_boundary \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -pin_size [list [ord::dbu_to_microns [$box dx]] [ord::dbu_to_microns [$box dy]]]
  }
}

set die [$block getDieArea]
foreach stage {u_stream_channel1 u_stream_channel2 u_stream_channel3} {
  order_stage $block $stage $order
}
place_stream_pins $block m_axis_t $order [order_stage $block u_stream_egress $order] [$die xMax]
puts "Stream order: [expr {4 * [llength $order]}] registers placed"
