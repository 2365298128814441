# The top's global-route step. The stock step reroutes incrementally after
# its first route, and with overflow kept that reroute dropped the routes
# (EST-0005), so this step routes once and writes the guides.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# CLOCK TRUNK AND GATE BALANCE
# The register tree hangs on TRUNK_SOURCE where the configuration names
# one. Hold is repaired below.
source [file join [file dirname [info script]] top_clock_trunk.tcl]
set_propagated_clock [all_clocks]
if {$::env(TRUNK_SOURCE) ne ""} {
  hang_register_tree [register_chain] $::env(TRUNK_SOURCE)
}
source [file join [file dirname [info script]] top_clock_balance.tcl]
global_connect
source $::env(PRE_DETAIL_PLACE_TCL)
detailed_placement {*}$::env(LEGALIZER_REACH)
estimate_parasitics -placement

source $::env(PRE_GLOBAL_ROUTE_TCL)

# GLOBAL ROUTE
pin_access
global_route_stock -allow_congestion {*}$::env(GLOBAL_ROUTE_ARGS) \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt

# HOLD REPAIR ON THE GLOBAL ROUTES
# The tree step repairs hold on placement parasitics. In run p20 its global
# routes then read hold misses of up to 17.7 ps, and sign-off up to 26.3 ps
# at FF, so hold is repaired again here with GRT_HOLD_MARGIN ps in hand. The
# new buffers join the fences they stand in before legalization, as in the
# tree step, and only the nets that changed are routed again. On p20's tree
# a margin of 5 ps took 166 buffers and six minutes. One of 15 ps found
# 6,304 endpoints to repair, more than an hour at the rate the repair ran.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# SETUP-CRITICAL NETS
# The hold repair buffers a path at the first driver whose loads miss hold,
# often the launching register. Once setup fails on the global routes, its
# setup check guards only the worst path. In run p27 it put a 135 ps delay
# cell on the output of the parser's second_ahead[111], and the walker's
# landing path behind that cell then failed by 71 ps. The nets of every
# driver with less than GRT_HOLD_SETUP_GUARD ps of setup slack are kept
# from both hold repairs below, so that they buffer further along the path,
# nearer the endpoint.
set guarded {}
foreach pin [get_pins -hierarchical * -filter "direction==output"] {
  if {[get_property $pin slack_max] < $::env(GRT_HOLD_SETUP_GUARD)} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend guarded $net
    }
  }
}
set_dont_touch $guarded
puts "Setup-critical nets kept from the hold repair: [llength $guarded]"
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -verbose

# STREAM STAGES
# In run p24 routing moved the hold of the channel stages' data registers by
# up to 35 ps from their global routes (channel2 to channel3 went from +12.1
# to -22.9 ps at FF), since their clocks come down separate branches. Their
# data paths have over 600 ps of setup slack, so they are repaired again with
# a hold uncertainty of STREAM_HOLD_UNCERTAINTY ps on their clock pins. The
# scan inputs, which stay inside a stage, are left out of that repair, and
# both settings are undone after it.
set stream_clocks {}
set stream_scan {}
foreach stage {u_stream_channel1 u_stream_channel2 u_stream_channel3 u_stream_egress} {
  foreach cell [get_cells $stage/out_*] {
    lappend stream_clocks [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]
    lappend stream_scan [get_pins -of_objects $cell -filter "lib_pin_name==SI"]
  }
}
set_clock_uncertainty -hold $::env(STREAM_HOLD_UNCERTAINTY) $stream_clocks
set_false_path -hold -to $stream_scan

# PARTITION OUTPUTS
# Flat timing of p26c missed hold by 2.7 ps on six paths from a bank's
# result registers into the merge, which the bank's timing model read as met.
# The registers that capture a partition output are repaired in the same
# pass with a hold uncertainty of PARTITION_HOLD_UNCERTAINTY ps.
source [file join [file dirname [info script]] top_partition_capture.tcl]
set partition_clocks [partition_capture_clocks]
puts "Partition capture registers: [llength $partition_clocks]"
set_clock_uncertainty -hold $::env(PARTITION_HOLD_UNCERTAINTY) $partition_clocks
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -verbose
unset_path_exceptions -hold -to $stream_scan
unset_clock_uncertainty -hold $stream_clocks
unset_clock_uncertainty -hold $partition_clocks
unset_dont_touch $guarded
puts "Failing hold endpoints: [sta::endpoint_violation_count min]"
global_route -start_incremental
source $::env(PRE_DETAIL_PLACE_TCL)
detailed_placement {*}$::env(LEGALIZER_REACH)
global_route -end_incremental -allow_congestion
check_placement -verbose

# SLEW AT GLOBAL ROUTE
# The ECO step after routing can only swap flavours, and on p24's routed
# database it left 16 pins over their slew limit, most of them at stream
# registers that drive long wires from the super-low flavour already. So
# the driver of each pin over its limit on the global routes moves up one
# drive strength, in up to GRT_SLEW_PASSES passes, and only the nets of the
# cells that the legalizer then moves are routed again.
source [file join [file dirname [info script]] top_slew.tcl]
global_route -start_incremental
for {set pass 1} {$pass <= $::env(GRT_SLEW_PASSES)} {incr pass} {
  estimate_parasitics -global_routing
  lassign [slew_outputs $::env(REPORTS_DIR)/5_1_grt_slew.rpt] failing pins
  set resized 0
  foreach pin $pins {
    set cell [get_cells -of_objects [get_pins [escaped $pin]]]
    set stronger [stronger_cell [get_property $cell ref_name]]
    if {$stronger ne ""} {
      replace_cell $cell $stronger
      incr resized
    }
  }
  puts "Slew pass $pass: $failing drivers over the limit, $resized resized"
  if {$resized == 0} {
    break
  }
}
source $::env(PRE_DETAIL_PLACE_TCL)
detailed_placement {*}$::env(LEGALIZER_REACH)
global_route -end_incremental -allow_congestion
check_placement -verbose

# TIMING AT GLOBAL ROUTE
# Slew and capacitance are not repaired on the global routes. That repair
# took over 80 minutes for 60,000 of the top's 97,000 nets, so the placement
# repair keeps margins instead.
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
puts "max slew violations [sta::max_slew_violation_count]"
puts "max capacitance violations [sta::max_capacitance_violation_count]"
puts "Failing setup endpoints: [sta::endpoint_violation_count max]"
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1

# The doubled M6 of top_stream_layer.tcl would be kept in the database,
# where a later incremental route would read it without the regions that
# undo it.
set_global_routing_layer_adjustment M6 0

# RESULTS
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
