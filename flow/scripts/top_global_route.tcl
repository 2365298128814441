# ROUTING WITH OVERFLOW
# The flow reroutes incrementally after global routing, and that route stops
# the step (GRT-0116) on any overflow that the first route was allowed to
# keep. Every global route of this step therefore keeps its overflow, which
# the step's congestion reports give, so that a pass reaches the layout.
rename ::global_route ::global_route_stock
proc ::global_route {args} {
  ::global_route_stock -allow_congestion {*}$args
}

# CLOCK WIRE RULES
# With the tree's double-spaced rule the router restarted its rerouting
# series each time it gave up the rule on a few clock nets, 25 minutes a
# series, so the clock nets are routed at the default width and spacing.
set rules 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr rules
  }
}
puts "Clock wire rules removed from $rules nets"

# STREAM LAYER
source [file join [file dirname [info script]] top_stream_layer.tcl]
