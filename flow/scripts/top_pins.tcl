# EDGES
# The stream enters on the west edge and leaves with the records on the east
# edge. The AHB-Lite port and the fabric clock and reset stand on the north
# edge above u_stats, next to the slave and the register block. The core
# clock and reset enter at the middle of the north edge, where the clock
# trunk in the north strip starts. Scan ports are on the south edge.
set block [ord::get_db_block]
set stats [[$block findInst u_stats] getBBox]
set stats_west [ord::dbu_to_microns [$stats xMin]]
set stats_east [ord::dbu_to_microns [$stats xMax]]
set middle [expr {[ord::dbu_to_microns [[$block getDieArea] dx]] / 2}]

# The stream pins stand beside the ingress register's fence.
set ingress [lindex [[$block findRegion u_stream_ingress] getBoundaries] 0]
set_io_pin_constraint -region left:[ord::dbu_to_microns [$ingress yMin]]-[ord::dbu_to_microns [$ingress yMax]] \
  -pin_names [get_ports s_axis_*]

# The stream leaves beside the egress register, above u_stats, and the
# records below it.
set stats_north [ord::dbu_to_microns [$stats yMax]]
set core_north [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set_io_pin_constraint -region right:$stats_north-$core_north -pin_names [get_ports m_axis_*]
set_io_pin_constraint -region right:0-$stats_north -pin_names [get_ports rec_*]
set_io_pin_constraint -region top:$stats_west-$stats_east \
  -pin_names [get_ports {ahb_* fabric_clk fabric_rst_n}]
set_io_pin_constraint -region top:[expr {$middle - 10}]-[expr {$middle + 10}] \
  -pin_names [get_ports {core_clk core_rst_n}]
set_io_pin_constraint -region bottom:* -pin_names [get_ports scan_*]
