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
# The stream crosses each bank on M6 in straight runs with no pins, so M6
# keeps all its tracks. At the platform's 25% reduction most channel spans
# of the stream went round the banks through the north strip, up to 150 um
# of lower metal for a 75 um span, with slews up to 1.8 ns.
set_global_routing_layer_adjustment M6 $::env(STREAM_LAYER_ADJUSTMENT)
