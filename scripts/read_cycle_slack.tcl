# TARGET
# The ECO adds about 85 ps to the read cycle, so the base revision keeps
# 120 ps of setup slack at SS on every read-cycle endpoint.
set reserve 120.0

proc fail {text} {
  puts "FAIL read_cycle_slack: $text"
  exit 1
}

# INPUTS
foreach variable {DATABASE SPEF SDC REPORTS} {
  if {![info exists ::env($variable)]} {
    fail "$variable is not set"
  }
  if {![file exists $::env($variable)]} {
    fail "no file $::env($variable)"
  }
}

# LIBRARIES
suppress_msg 1212
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
foreach flavour {RVT LVT SLVT} {
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${flavour}_SS_nldm_${release}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# DESIGN
read_db $::env(DATABASE)
set design [[ord::get_db_block] getName]

# The port budgets count from the mean clock arrival, which the SDC measures
# only once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# Every driver of a loaded net must be annotated. The clock tree's dummy
# loads drive nothing and have no parasitics, so they are passed over.
read_spef $::env(SPEF)
with_output_to_variable report {
  report_parasitic_annotation -report_unannotated
}
set headers 0
set unannotated {}
foreach line [split [string trim $report] \n] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
    incr headers
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $name]
    set driver [get_pins -quiet $pattern]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
      if {$net eq "NULL"} {
        continue
      }
    } else {
      set net [get_nets -quiet $pattern]
    }
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend unannotated $name
    }
  } else {
    fail "unread line in the parasitics report: $line"
  }
}
if {$headers != 2} {
  fail "no annotation counts in the parasitics report"
}
if {[llength $unannotated]} {
  fail "[llength $unannotated] drivers of loaded nets without parasitics in $::env(SPEF), such as [lindex $unannotated 0]"
}
puts "parasitics $::env(SPEF)"

# ENDPOINTS
# The result registers are those behind the result ports that the read cycle
# loads. The other result ports come from the slot registers.
set macros [get_cells -quiet * -filter "ref_name == fakeram_256x64"]
set write_enables [get_pins -quiet -of_objects $macros -filter "lib_pin_name == we_in"]

set result_ports [get_ports -quiet {res_valid res_issue_stamp* res_namespace* res_opcode*}]
set result_registers {}
if {[llength $result_ports]} {
  set result_registers [get_fanin -to $result_ports -flat -startpoints_only -only_cells]
}
set result_data [get_pins -quiet -of_objects $result_registers -filter "lib_pin_name == D"]
if {[llength $result_data] != [llength $result_registers]} {
  fail "[llength $result_registers] result registers but [llength $result_data] data pins"
}

# WORST SLACK
set paths $::env(REPORTS)/read_cycle_paths.rpt
file delete $paths
set worst ""
foreach {kind pins} [list "macro write enables" $write_enables "result registers" $result_data] {
  if {[llength $pins] == 0} {
    fail "$design has no $kind"
  }
  set slacks {}
  foreach end [find_timing_paths -path_delay max -to $pins \
      -group_path_count [llength $pins] -endpoint_path_count 1] {
    dict set slacks [get_full_name [get_property $end endpoint]] [get_property $end slack]
  }
  set kind_worst ""
  foreach pin $pins {
    set name [get_full_name $pin]
    if {![dict exists $slacks $name] || ![string is double -strict [dict get $slacks $name]]} {
      fail "$kind: $name has no timed path"
    }
    set slack [dict get $slacks $name]
    if {$kind_worst eq "" || $slack < $kind_worst} {
      set kind_worst $slack
      set kind_pin $name
    }
  }
  puts [format "%-20s %4d endpoints, worst %7.1f ps at %s" $kind [llength $pins] $kind_worst $kind_pin]
  report_checks -path_delay max -to $kind_pin -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $paths
  if {$worst eq "" || $kind_worst < $worst} {
    set worst $kind_worst
  }
}

# VERDICT
set verdict [expr {$worst >= $reserve ? "PASS" : "FAIL"}]
puts [format "%s read_cycle_slack %s: %.1f ps at SS (at least %.0f ps)" $verdict $design $worst $reserve]
if {$verdict eq "FAIL"} {
  exit 1
}
