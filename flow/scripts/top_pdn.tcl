# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# PARTITION PIN MIDDLES
# The drop analysis draws a partition's whole current at the middle of each of
# its supply pin shapes, which are thin straps of 4 ohm/um (bank M5) and
# 1.3 ohm/um (statistics M6). So the top crosses every pin at its middle with
# a cluster of VSS and VDD straps, on M6 at the banks' pin height and on M7 at
# the statistics' pin centre, and puts an M8 pair over the banks' clusters.
# M6 and M7 straps stay at most 0.64 um wide, the kit's limit.
proc pin_middle {master net axis} {
  set pin [lindex [[[[ord::get_db] findMaster $master] findMTerm $net] getMPins] 0]
  set box [lindex [$pin getGeometry] 0]
  if {$axis eq "x"} {
    return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  return [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Offset of a VSS and VDD pair whose centre falls on middle.
proc pair_offset {middle width spacing pitch} {
  return [expr {fmod($middle - ($width + $spacing) / 2.0, $pitch)}]
}

set block [ord::get_db_block]
set core_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qle_bank"} {
    set bank_y [ord::dbu_to_microns [lindex [$inst getOrigin] 1]]
    break
  }
}
set bank_row_middle [expr {$bank_y + [pin_middle qle_bank VDD y] - $core_y}]

# CORE GRID
# The mesh on M8 and M9 carries the supply, and its M9 straps are the top's
# supply pins. M7 and M6 straps bring it down to the partitions and to the
# M5 straps over the top's own rows. The M9 straps follow the bump pattern of
# the integration notes, so they stay as they are. The M8 pairs stand every
# 5.4 um, because the statistics partition and the east strip lie mostly
# beyond the last VDD bump column, and M8 carries their current from there.
# The 1 um gap keeps the kit's spacing between wide M8 edges.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 \
  -offset [pair_offset $bank_row_middle 1.6 1.0 5.4]
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 10.8 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default via arrays between these straps break the spacing rules of V6
# and of V8, so their cuts get a wider pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# BANKS
# The M6 straps cross the banks' M5 straps, which are their supply pins. Two
# VSS and VDD pairs sit on the pins' middle, and the M7 pairs stand over the
# pins. Offsets count from the bank's origin.
define_pdn_grid -name banks -macro -cells qle_bank \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
set bank_middle [pin_middle qle_bank VDD y]
set bank_pins [expr {([pin_middle qle_bank VDD x] + [pin_middle qle_bank VSS x]) / 2.0}]
add_pdn_stripe -grid banks -layer M6 -width 0.544 -spacing 0.096 -pitch 1.28 -number_of_straps 2 \
  -offset [expr {$bank_middle - 1.5 * 0.64}]
add_pdn_stripe -grid banks -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 \
  -offset [pair_offset $bank_middle 0.288 0.096 10.8]
add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 \
  -offset [pair_offset $bank_pins 0.544 0.096 10.8]

# pdngen joins an M5 strap with bar cuts, and sign-off counts a bar as one
# cut. An array of plain cuts, two columns at the 34 nm spacing that V5
# allows and a row every 80 nm, gives each crossing of a 0.544 um strap 14.
add_pdn_connect -grid banks -layers {M5 M6} -cut_pitch {0.058 0.08}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid banks -layers {M7 M8}

# STATISTICS
# The M7 straps cross the partition's M6 straps, with three pairs on the
# pins' middle.
define_pdn_grid -name statistics -macro -cells qle_stats \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
set statistics_middle [pin_middle qle_stats VDD x]
add_pdn_stripe -grid statistics -layer M7 -width 0.544 -spacing 0.096 -pitch 1.28 -number_of_straps 3 \
  -offset [expr {$statistics_middle - 2.5 * 0.64}]
add_pdn_stripe -grid statistics -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 \
  -offset [pair_offset $statistics_middle 0.544 0.096 10.8]
add_pdn_connect -grid statistics -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid statistics -layers {M7 M8}
