# DATABASE
if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
  puts "FAIL vt_share: [expr {[info exists ::env(DATABASE)] ? "no database $::env(DATABASE)" : "DATABASE is not set"}]"
  exit 1
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

# CELL COUNTS
# We count cells as sign-off counts placed cells, leaving out fill, decap and
# taps, which the kit's LEF classes as spacers and well taps. Tie cells count.
# Macros and partitions are not standard cells.
set counts [dict create LVT 0 RVT 0 SLVT 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr counts ${flavour}VT
  } else {
    lappend unknown [$master getName]
  }
}

set design [$block getName]
if {[llength $unknown]} {
  puts "FAIL vt_share $design: [llength $unknown] cells of no known flavour, such as [lindex $unknown 0]"
  exit 1
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "FAIL vt_share $design: no standard cells found"
  exit 1
}
dict for {flavour count} $counts {
  puts [format "%-5s %7d %6.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}

# LIMIT
set limit 25.0
set share [expr {100.0 * [dict get $counts SLVT] / $total}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "%s vt_share %s: SLVT %.1f%% of %d cells (at most %.0f%%)" $verdict $design $share $total $limit]
if {$verdict eq "FAIL"} {
  exit 1
}
