# Scoreboard

export RTL_FILES = dts_pkg.sv dts_scoreboard.sv dts_sb_arbiter.sv dts_sb_decoder.sv dts_sb_entries.sv dts_sb_retire.sv dts_ram_256x64.sv dts_ram_64x256.sv

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export DESIGN_NAME = dts_scoreboard
export SDC_FILE = $(FLOW_SDC)

# Floorplan: a wide 2:1 rectangle at 54%
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 0.5
export MAX_ROUTING_LAYER = M5
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_dts_scoreboard.tcl
export SCAN_CHAINS = 0:clk 1:clk 2:clk 3:clk
export PLACED_PATHS = retire_pointer u_retire/retire_seq*/D
