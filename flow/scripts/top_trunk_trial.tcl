# TREE STAGE DATABASE
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set_propagated_clock [all_clocks]

# REGISTER TREE BELOW THE GATE TREE
# The first TRUNK_BYPASS buffers of the register tree's chain are taken
# out, and the rest hangs on TRUNK_SOURCE.
source [file join [file dirname [info script]] top_clock_trunk.tcl]
set chain [register_chain]
set count $::env(TRUNK_BYPASS)
if {$count > 0} {
  set source [[[ord::get_db_block] findInst $::env(TRUNK_SOURCE)] findITerm Y]
  [[lindex $chain $count] findITerm A] disconnect
  [[lindex $chain $count] findITerm A] connect [$source getNet]
  foreach buffer [lrange $chain 0 [expr {$count - 1}]] {
    odb::dbInst_destroy $buffer
  }
}

# TIMING
# Clock wires are estimated on M5, as in the tree step.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
