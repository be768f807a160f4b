# Flow settings shared by every level

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PLATFORM = asap7
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts
export FLOW_SDC = $(PROJECT_ROOT)/flow/flow.sdc

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/,$(RTL_FILES))

# Macros
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                    $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                    $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                    $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                    $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS += $(MACRO_LEFS) $(BLOCK_LEFS)
export ADDITIONAL_LIBS += $(MACRO_LIBS) $(BLOCK_SLOW_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(BLOCK_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(BLOCK_FAST_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS) $(BLOCK_TYPICAL_LIBS)

# Synthesis
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 888

# Floorplan
export CORE_MARGIN = 1.08
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
# The macro placer checks fixed macros with its own halo, whose 10 um default
# does not fit the scoreboard's 64.8 um core height
export MACRO_PLACE_HALO = 2.16 2.16
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl

export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/macro_check.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_block.tcl
# The share of a slice's north edge east of the scoreboard's shadow, for lane pins.
# At 0.35 (29 um for 732 pins) global routing of the slice did not converge: every
# overflowing edge lay within 10 um of the north edge under the pin zone.
export LANE_PIN_SHARE = 0.6
export IO_PLACER_H = M4
export IO_PLACER_V = M3 M5
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/flow_checks.tcl

# Clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_attach.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Routing
export MIN_ROUTING_LAYER = M2
export SKIP_REPORT_METRICS = 1

# Closure on the routed database, ahead of the final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/eco_close.tcl
export ECO_HOLD_MARGIN = 10
export ECO_VT_MARGIN = 20
export ECO_SLVT_TARGET = 33

# Slew limit (ps) written on the data input pins of each partition's timing
# views (abstract.tcl), which the top's repair then meets. 120 ps: a hold
# buffer behind the pin (HB4xp67 at SS) takes about 40 ps longer at 120 ps
# than at the 20 ps that the partitions were closed with, and about 100 ps
# longer at the 356 ps that flat timing found at final-3.
export VIEW_INPUT_SLEW = 120
