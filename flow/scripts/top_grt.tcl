# The top's global-route step. The stock step reroutes incrementally after
# its first route, and with overflow kept that reroute dropped the routes
# (EST-0005), so this step routes once and writes the guides.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)

# GLOBAL ROUTE
pin_access
global_route_stock -allow_congestion {*}$::env(GLOBAL_ROUTE_ARGS) \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt

# ELECTRICAL REPAIR
# Placement repair judged slew and capacitance by wire length estimates,
# and the routed wires that sign-off extracts are longer. Slew and
# capacitance are therefore repaired again on the global routes, with the
# margins of GRT_REPAIR_MARGIN percent. Setup is not repaired here, since
# the parser's RTL misses would take the step hours.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
repair_design -verbose -slew_margin $::env(GRT_REPAIR_MARGIN) -cap_margin $::env(GRT_REPAIR_MARGIN)
source [file join [file dirname [info script]] top_fence_buffers.tcl]
detailed_placement {*}$::env(LEGALIZER_REACH)
check_placement -verbose
global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS) \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
puts "max slew violations [sta::max_slew_violation_count]"
puts "max capacitance violations [sta::max_capacitance_violation_count]"

# RESULTS
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
