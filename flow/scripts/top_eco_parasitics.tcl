# PARASITICS FOR THE ECO STEP
# Extraction rewrites the routed wires, so this run writes the SPEF alone,
# and the ECO step reads it into a fresh copy of the database. In run p20b, whose ECO step wrote the database it had extracted,
# the wire points fell from 3,741,813 to 1,411,944, and sign-off then found
# 44,398 markers of V1 enclosure by M2 and 20 M2 shapes missing from the GDS.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_eco.spef
