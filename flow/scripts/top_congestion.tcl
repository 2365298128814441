# PLACED DESIGN
read_db $::env(DATABASE)

# CLOCK NETS
# The clock nets have no tree yet, so a route of them would be a star of
# thousands of pins. They are taken out of this estimate and come back with
# the tree.
set clocks 0
foreach net [[ord::get_db_block] getNets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isClocked]} {
      $net setSpecial
      incr clocks
      break
    }
  }
}
puts "Congestion: $clocks clock nets left out"

# GLOBAL ROUTE
# The same layers and adjustments as the flow's global route. Ten rounds of
# rerouting show where the overflow stays, in a fraction of the time of the
# flow's fifty.
set_global_routing_layer_adjustment M2-M7 0.25
source [file join [file dirname [info script]] top_stream_layer.tcl]
set_routing_layers -signal M2-M7
global_route -allow_congestion -congestion_iterations 10 -verbose -congestion_report_file $::env(REPORT)
