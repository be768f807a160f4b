# Top level

# The partitions come in as black boxes from their Liberty views. Their RTL is left
# out because the slang reader turns their generate variables into parameters of a
# black-box instance, which the module from Liberty then lacks.
export RTL_FILES = dts_pkg.sv osmanthus_dts.sv dts_apb_bridge.sv dts_divider.sv dts_fe_fifo.sv \
                   dts_fe_stepper.sv dts_lane_bus.sv dts_lane_frontend.sv dts_lane_xlate.sv \
                   dts_reset_sync.sv dts_sync.sv dts_tlb.sv

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export DESIGN_NAME = osmanthus_dts
export SDC_FILE = $(FLOW_SDC)

# Partitions as black boxes with their abstracts and GDS, where built
export SYNTH_BLACKBOXES = dts_slice dts_scoreboard
# Each block's views come from its layout of record (flow/layout_variants). The
# views of earlier stages, which serve an early top, are written in base.
block_dir = $(PROJECT_ROOT)/build/flow/$(1)/results/asap7/$(1)
block_variant = $(shell awk '$$1 == "$(1)" {print $$2}' $(PROJECT_ROOT)/flow/layout_variants)
record_view = $(if $(wildcard $(call block_dir,$(1))/$(call block_variant,$(1))/$(1).lef),$(call block_dir,$(1))/$(call block_variant,$(1))/$(1),$(call block_dir,$(1))/base/$(1))
# TOP_VIEWS=early takes the views from the partitions' clock trees, where written
# (the Makefile's abstracts-early), for the stages up to the top's tree.
early_view = $(if $(wildcard $(call block_dir,$(1))/early/$(1).lef),$(call block_dir,$(1))/early/$(1),$(call record_view,$(1)))
block_view = $(if $(filter early,$(TOP_VIEWS)),$(call early_view,$(1)),$(call record_view,$(1)))
BLOCK_VIEWS = $(foreach block,$(SYNTH_BLACKBOXES),$(call block_view,$(block)))
export BLOCK_LEFS = $(wildcard $(addsuffix .lef,$(BLOCK_VIEWS)))
export BLOCK_SLOW_LIBS = $(wildcard $(addsuffix _slow.lib,$(BLOCK_VIEWS)))
export BLOCK_FAST_LIBS = $(wildcard $(addsuffix _fast.lib,$(BLOCK_VIEWS)))
export BLOCK_TYPICAL_LIBS = $(wildcard $(addsuffix _typical.lib,$(BLOCK_VIEWS)))
export ADDITIONAL_GDS = $(wildcard $(addsuffix 6_final.gds,$(dir $(BLOCK_VIEWS))))

# Floorplan: a 1.6:1 outline around the partitions' real sizes
OUTLINE := $(shell tclsh $(PROJECT_ROOT)/flow/scripts/top_outline.tcl $(BLOCK_LEFS))
export DIE_AREA = 0 0 $(word 1,$(OUTLINE)) $(word 2,$(OUTLINE))
export CORE_AREA = 1.08 1.08 $(word 3,$(OUTLINE)) $(word 4,$(OUTLINE))
export MAX_ROUTING_LAYER = M7
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_osmanthus_dts.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_top.tcl
# Height of the band above the slices that holds the lane bus registers (um)
export LANE_BUS_BAND = 24
export IO_PLACER_H = M4 M6
# Vertical pins on M5 only. With M7 as well, the pin placer put 189 of 634 M7
# pins inside the M7 reservations (it does not see those obstructions), and the
# detailed router carried 189 to 199 M7 shorts through every iteration of route-3.
export IO_PLACER_V = M5
export SCAN_CHAINS = 20:clk 21:clk 22:clk 23:clk 24:pclk
# The top's chain inputs are unread in the RTL, so the stitch buffers them
export SCAN_BUFFER_INPUTS = 1

# Placement density 0.45 in place of the platform's 0.6. At 0.6 the cells of the
# north strip (between the scoreboard and the die's north edge) packed at its west
# end, and global routing kept about 26 gcells over after 30 extra iterations; at
# 0.45 they spread over the strip's length with the placed setup still met. At 0.35
# (the spread trial) setup after the tree missed by 175 ps.
export PLACE_DENSITY = 0.45

# The micro-TLB's entries are fixed in the north strip beside the lanes'
# translation logic for global placement (place_tlb.tcl) and freed after it.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place_tlb.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place_top.tcl

# Clock tree: the clock gates form the tree's macro level here. With the
# builder's own clustering (four gates within 418 um) its average sink wire
# was 365 um, and 317 um with this one. Its buffers are SLVT, which took the
# top's own tree from about 440 to 380 ps at SS on placement estimates.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -macro_clustering_size 8 -macro_clustering_max_diameter 50 \
                 -sink_clustering_max_diameter 30 -distance_between_buffers 50 \
                 -buf_list {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} -root_buf BUFx24_ASAP7_75t_SL

# Clock gates split into copies of at most 32 registers within 40 um (width
# plus height), see cts_prepare.tcl. On the placed top (cts-4's placement) that
# makes about 800 groups of 18 registers (median) from 129 gates.
export CTS_GATE_SPLIT = 32 40

# Partition clock trunk (cts_attach.tcl): a buffer at most this far apart (um).
# At 75 um (tree trials treeB and treeE) the partitions' registers sat closer
# to the top's at the first global route (611.5 to 682.7 ps around 649.9 ps,
# against 578.8 to 674.8 ps around 600.7 ps at 150 um in trial treeC), but the
# whole tree came about 45 ps later and the top's registers spread wider
# (86.2 against 72.2 ps), so the trunk keeps 150 um.
export CTS_TRUNK_SPACING = 150

# Wide tree nets split in two (cts_attach.tcl): nets with at least
# CTS_SPLIT_SINKS buffer loads over more than CTS_SPLIT_SPAN um (width plus
# height). On the same placement the split took the top's register spread at
# first global route from 99.6 to 72.2 ps and the worst clock slew at TT from
# 81.4 to 71.9 ps (trial treeC against the flow's own tree).
export CTS_SPLIT_SPAN = 80
export CTS_SPLIT_SINKS = 5

# Slew and capacitance repaired once more after the tree, with margins. At
# final-1, 533 pins were over the 320 ps slew limit at SS; the worst, a
# placement buffer's input at 737.8 ps, sat on a net routed 303 um long over
# an extent of about 120 um, through the channel above the slices.
export CTS_REPAIR_DESIGN = 1
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# Repeaters at most 120 um apart on signal nets, in the same repair. On tree6's
# global route most of the setup miss lay on the nets from the lanes' bus
# registers into the slices' inputs, about 200 um from the north strip to the
# slices, whose placement buffers sat too far apart for the routed lengths.
export CTS_MAX_WIRE_LENGTH = 120

# Global route: no repair on its estimates. At the top they read a 24 um net
# behind a placement buffer as 515 ps and put 1,384 endpoints in setup misses
# that the tree stage had met. The tree stage repairs on placement estimates,
# and the closure stage on extracted parasitics.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_top.tcl

# Clock branches balanced on global-route parasitics before the stage's own
# route (clock_balance.tcl). On tree5's routes one pass took the registers of
# clk from 833.6 to 1,031.2 ps down to 884.6 to 985.9 ps at SS. On cts-7's
# routes (grt-8) the pass took setup at SS from -404.2 to -577.6 ps, and the
# repair after it stopped with EST-0104 in the same session, so it is off.
export CLOCK_BALANCE_PASSES = 0

# Slew, capacitance and setup repaired on global-route parasitics at the end
# of the tree stage (grt_repair.tcl), then routed again by the route stage. On
# cts-7's routes the repair took setup at SS from -415.9 to -95.6 ps (r8).
# Hold is repaired in the same session as setup, after it, with this margin
# (ps) and no setup margin given up.
export GRT_REPAIR_HOLD_MARGIN = 5

# Global route ends with one gcell over in its 2D route, at the scoreboard's
# south pins, where the macro leaves no vertical capacity. It stops on that
# with GRT-0116 (grt-4), so congestion is allowed. Thirty congestion
# iterations: on trial1's tree, ten left 1,697 track units over (1,024 on M6,
# along the slices' north edges where the lane buses run between the slices'
# pins), and a route of the same tree reached none at its 28th (23 minutes on
# 4 threads). The slow first routes of grt-7 came from the spacing rule on the
# gate copies' clock nets, which grt_top.tcl now takes off.
export GRT_ITERATIONS = 30
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# Detailed route stops at its iteration 39 (DETAILED_ROUTE_END_ITERATION).
# The fourteenth build's route, twice, reached two markers on M2 at its 37th
# iteration (2 h 50 min into the route stage on 11 threads) and cleared
# neither in the iterations after it, each stubborn-tiles iteration of which
# (from the 41st) took 22 to 24 minutes on one thread. The route stops there
# on its 2 markers, which the final stage mends (final-osmanthus_dts in the
# Makefile).
export DETAILED_ROUTE_END_ITERATION = 39
