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
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -verbose
global_route -start_incremental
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

# The doubled M6 of top_stream_layer.tcl would be kept in the database,
# where a later incremental route would read it without the regions that
# undo it.
set_global_routing_layer_adjustment M6 0

# RESULTS
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
