export DESIGN_NAME = qle_top
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# PARTITION VIEWS
# Each view is a path stem: STEM.lef, STEM_slow.lib and STEM_fast.lib.
BANK_VIEW ?= $(PROJECT_ROOT)/build/qle_bank/views/qle_bank
STATS_VIEW ?= $(PROJECT_ROOT)/build/qle_stats/views/qle_stats

export ADDITIONAL_LEFS = $(BANK_VIEW).lef $(STATS_VIEW).lef
export ADDITIONAL_LIBS = $(BANK_VIEW)_slow.lib $(STATS_VIEW)_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_VIEW)_slow.lib $(STATS_VIEW)_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_VIEW)_fast.lib $(STATS_VIEW)_fast.lib

# SYNTHESIS
# The partitions are black boxes from their Liberty views, so their RTL and
# the macro wrappers stay out of the file list.
export VERILOG_FILES = $(filter-out $(PROJECT_ROOT)/rtl/qle_bank% $(PROJECT_ROOT)/rtl/qle_stats% \
                         $(PROJECT_ROOT)/rtl/qle_sram_way.sv, \
                         $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))

# The walker uses some signals ahead of their declaration. The arrays of the
# top are flops written through one clock gate a row, which Yosys cannot map
# as a memory, so slang infers none.
export SYNTH_SLANG_ARGS = --allow-use-before-declare --no-implicit-memories
export SDC_FILE = $(FLOW_SCRIPTS)/top_constraints.tcl
export FUNCTIONAL_SDC_FILE = $(PROJECT_ROOT)/constraints/qle_top_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# With PARTITION_BLACKBOXES set, the partitions are synthesized as black boxes
# from their RTL ports instead of their views, so that a clean checkout can
# synthesize the top. Slang still parses the bodies of black boxes, so the
# partition RTL and the macro models go into the file list.
ifdef PARTITION_BLACKBOXES
export ADDITIONAL_LEFS =
export ADDITIONAL_LIBS =
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)) \
                       $(PROJECT_ROOT)/models/fakeram_256x64.v \
                       $(PROJECT_ROOT)/models/fakeregfile_128x64.v
export SYNTH_BLACKBOXES = qle_bank qle_stats
endif

# Each unit of the data flow keeps a module of its own, so that its cells
# carry the instance path that the floorplan scripts look for. Slang names a
# module after its instance. Everything inside a unit is flattened, so that
# constants still cross its sub-modules, such as the payload offset that the
# frame parser hands to the walker.
export SYNTH_KEEP_MODULES = qle_parser$$qle_top.u_parser \
                            qle_distributor$$qle_top.u_distributor \
                            qle_merge$$qle_top.u_merge \
                            qle_registers$$qle_top.u_registers \
                            qle_ahb_slave$$qle_top.u_ahb \
                            $(foreach stage,ingress channel1 channel2 channel3 egress, \
                              qle_stream_stage$$qle_top.u_stream_$(stage))

# FLOORPLAN
# The partitions stand in one row on the south edge of the core, with the
# strips of top logic around them. Sizes are in um. The west strip follows
# the synthesised area of the parser, so the outline script sizes it. The
# stream takes STREAM_TRACK_SHARE percent of the M6 tracks over a bank.
# Global routing counts about four M6 wires to a 0.57 um cell over a bank,
# not the nine tracks there, so at 50% the 588 wires of a span overflowed
# their 75 um band and went round the banks. At 37% the band is 102 um.
# The west strip is sized at 40%, which leaves room for the ingress hold
# buffers and the parser's repair, and the north strip is 45 um tall. The die
# comes to about 3:1. The register block and the distributor are fenced at
# the same utilization at the west end of the north strip.
export CHANNEL_WIDTH = 12
export NORTH_STRIP = 45
export EAST_STRIP = 30
export STRIP_UTILIZATION = 40
export STREAM_TRACK_SHARE = 37

# Each stream fence is as narrow as the placement density allows, so that
# the placer spreads its registers over the band's full height. At 50% the
# registers filled only the upper 50 um of the 75 um band, and the stream's
# M6 wires overflowed above the banks' north ends.
export STREAM_UTILIZATION = 58

# The band ends STREAM_CLEARANCE um below the banks' north edges, where the
# banks' pins and the merge's result queues need the channel tops' tracks.
export STREAM_CLEARANCE = 20
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_outline.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_partitions.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/top_regions.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl

# PLACEMENT
# The parser fills its fence at 0.58. At 0.65 detailed routing took many of
# its nets round the crowded M2 and M3, and sign-off read slews up to 1.8 ns
# on them. The timing-driven placer's buffers join no group, and kept inside
# the parser's fence they piled up and were legalized into dense diamonds
# that routing could not pass, so they are not kept.
export PLACE_DENSITY = 0.58
export GPL_KEEP_OVERFLOW = 0

# The placer's routability mode inflated the parser by 150 to 240% and spread
# it into every free site of the core, the channels included. Without it the
# cells are inflated for timing only.
export GPL_ROUTABILITY_DRIVEN = 0
# The stock metrics take minutes a stage at this size. Placed timing comes
# from top_timing.tcl instead.
export SKIP_REPORT_METRICS = 1
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/top_scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/top_fence_buffers.tcl

# The stream registers are ordered bit by bit over their fences before the
# placement repair, so that repair sizes their drivers for straight spans.
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/top_stream_order.tcl

# Placement repair keeps slew and capacitance 20% inside their limits, since
# global routing lengthens the wires that it judged by their estimates.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/top_place_repair.tcl
export PLACE_SETUP_MARGIN = 50

# The timing-driven placer leaves a few stream buffers over a bank beside a
# fence. Their nearest free rows lie past the fence, up to 48 um away. The
# legalizer reads this reach in microns (DPL-0005), so it may move a cell
# anywhere in the core.
# The clock step erases this setting, so its legalizer reads it under a name
# of our own.
export LEGALIZER_REACH = -max_displacement {1500 300}
export DETAIL_PLACEMENT_ARGS = $(LEGALIZER_REACH)

# The placement improver that follows legalization swaps cells without regard
# to the fences and left an egress flop outside its region (DPL-0033), so it
# is off. It gained 1.6% of wire length.
export ENABLE_DPO = 0

# CLOCK TREE
# The tree builder balances the top's registers and clock gates. The
# partitions, the stream stages and the branches that it leaves off target
# hang on its tree afterwards through buffer chains of our own.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_post_cts.tcl

# The H-tree ran up to 100 um between buffers, so the tree builder puts a
# buffer every 40 um along it. CTS_ARGS replaces the stock arguments. The
# tree builder's own long-wire repair is left out, since top_post_cts.tcl
# puts repeaters on every long tree wire.
export CTS_ARGS = -sink_clustering_enable -distance_between_buffers 40

# Setup is repaired again once the tree is built, then hold.
export TREE_REPAIR = setup hold

# ROUTING
# Global routing gives M6, the stream's layer over the banks, all its
# tracks (top_stream_layer.tcl). Hold is repaired again on the global routes
# with GRT_HOLD_MARGIN ps in hand, and the stream stages' data registers
# with a hold uncertainty of STREAM_HOLD_UNCERTAINTY ps, the SDC's 10 ps and
# 25 more. After routing, run p24 still missed hold by up to 8.6 ps outside
# the stream with a margin of 5 ps. The registers that capture a partition
# output get PARTITION_HOLD_UNCERTAINTY ps, the SDC's 10 ps and 6 more, since
# flat timing reads hold on those paths up to 6 ps worse than the partitions'
# timing models.
export MAX_ROUTING_LAYER = M7
export SKIP_INCREMENTAL_REPAIR = 1
export GRT_HOLD_MARGIN = 10
export STREAM_HOLD_UNCERTAINTY = 35
export PARTITION_HOLD_UNCERTAINTY = 16

# Nets whose driver has less than GRT_HOLD_SETUP_GUARD ps of setup slack on
# the global routes get no hold buffer there. The hold repair's delay cell
# takes up to 135 ps at SS.
export GRT_HOLD_SETUP_GUARD = 100

# Drivers of pins over their slew limit on the global routes move up one
# drive strength a pass, in up to GRT_SLEW_PASSES passes.
export GRT_SLEW_PASSES = 3

# The global-route step can hang the register tree on TRUNK_SOURCE, a
# buffer of the gate tree, so that paths between the two trees share its
# clock path. On p20's tree, hung on clkbuf_1_0_1_core_clk, setup at the
# tree stage went from -41.6 to -16.0 ps, but on the tree of this flow (run
# p24) from -2.1 to -16.6 ps, so the tree stays as built.
export TRUNK_SOURCE =

# The step evens out every clock gate whose leaf buffers spread more than
# BALANCE_SPREAD ps at SS on placement parasitics.
export BALANCE_SPREAD = 30
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 20 -congestion_report_iter_step 5 -verbose

# Detailed routing stops after round 20 and leaves what it has not
# repaired to the sign-off report. The first rounds of the top take up to
# 26 minutes each, but from round 5 on a round takes about two minutes,
# and in run p20b rounds 5 and 6 still took the violations from 742 to 330.
export DETAILED_ROUTE_END_ITERATION = 20

# The kit has no antenna rules and no diode cell, and each round of the
# flow's antenna repair after detailed routing routes the top again, so it is
# off.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# ECO
# top_eco.tcl swaps threshold-voltage flavours on the routed database, for
# setup, slew and then hold, in at most ECO_PASSES passes each. Each pass
# takes up to ECO_PATHS paths to every failing endpoint. A cell moves only
# while the other check keeps ECO_MARGIN ps at its output. The one slew miss
# of p20e had 19.4 ps of hold at its driver, where the margin was 20 ps.
# A register also keeps ECO_REGISTER_MARGIN ps at its own inputs.
# Super-low cells stay within ECO_SLVT_SHARE percent, inside the 25% limit.
# Hold is repaired up to ECO_HOLD_TARGET ps, since the step read +3.0 ps of
# hold on p20e's routed database where sign-off read -0.29 ps at FF.
export ECO_PASSES = 10
export ECO_PATHS = 20
export ECO_MARGIN = 15
export ECO_REGISTER_MARGIN = 6
export ECO_SLVT_SHARE = 20
export ECO_HOLD_TARGET = 10

# top_eco_route.tcl then buffers what the swaps leave, in at most
# ECO_BUFFER_PASSES passes for hold and as many for slew, and routes the
# die again. On p26 the swaps left hold misses whose paths hold
# only registers, the slowest of which stands at the regular flavour
# already, and nine drivers over their slew limit. A hold buffer goes in
# only where the endpoint keeps ECO_BUFFER_SETUP_MARGIN ps of setup, and
# only up to ECO_BUFFER_HOLD_TARGET ps of hold. Up to 10 ps the step put
# 35 buffers into p26, 15 of them in the parser's strip, and detailed
# routing then lengthened seven nets there by up to 5.5 times.
export ECO_BUFFER_PASSES = 3
export ECO_BUFFER_HOLD_TARGET = 3
export ECO_BUFFER_SETUP_MARGIN = 50
export ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_R
export ECO_SLEW_BUFFER = BUFx4f_ASAP7_75t_L

# FILLER CELLS
export PRE_FILLCELL_TCL = $(FLOW_SCRIPTS)/top_fill.tcl

# FINISHING
# The partitions' own GDS hold the register files' empty layouts, so the merge
# must accept empty cells here too.
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_layer_rc.tcl
export ADDITIONAL_GDS = $(BANK_VIEW).gds $(STATS_VIEW).gds
export GDS_ALLOW_EMPTY = fake.*
