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

# TIMING AT GLOBAL ROUTE
# Slew and capacitance are not repaired on the global routes. That repair
# took over 80 minutes for 60,000 of the top's 97,000 nets, so the placement
# repair keeps margins instead.
set_propagated_clock [all_clocks]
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
