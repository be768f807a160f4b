# Staging slice

export RTL_FILES = dts_pkg.sv dts_slice.sv dts_slice_queue.sv dts_bank_arb.sv dts_slice_drain.sv dts_slice_fence.sv dts_ram_256x64.sv dts_regfile_128x64.sv

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Revision B synthesizes the patched copy of the sources (make rev_b-rtl) when
# SLICE_RTL_DIR names it. Left empty, revision A reads rtl/.
SLICE_RTL_DIR ?=
ifneq ($(SLICE_RTL_DIR),)
export VERILOG_FILES = $(addprefix $(SLICE_RTL_DIR)/,$(RTL_FILES))
endif

export DESIGN_NAME = dts_slice
export SDC_FILE = $(FLOW_SDC)

# Floorplan: a tall 1:2.5 rectangle at 52%. Placement adds about 0.6 points
# (repair buffers), so the floorplan starts below the target.
export CORE_UTILIZATION = 51.4
export CORE_ASPECT_RATIO = 2.5
export MAX_ROUTING_LAYER = M5
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_dts_slice.tcl

export SCAN_CHAINS = 0:clk 1:clk 2:clk 3:clk
export PLACED_PATHS = bank_address */u_macro/addr_in*
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/release_blockages.tcl
# Spread the lane pins over their whole zone. At one track apart the pin placer
# put 243 of them within 5 um at the zone's west end, where global routing
# overflowed, and none in its east 20 um.
export PLACE_PINS_ARGS = -min_distance 3 -min_distance_in_tracks

# The scan outputs leave through a port buffer each (scan_stitch.tcl). The RTL
# ties them low until the chains exist, and the flow's port buffering passes
# over a tied output, so final-3 drove scan_out[0] to scan_out[3] straight from
# each chain's last flop.
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_R

# Slew repaired with a margin of 10% (288 ps against the 320 ps limit). With
# none, final-3 had 12 pins over the limit at SS and 40 at FF on extracted
# parasitics, the worst at 335.7 ps, all met on the estimates the repair used.
export SLEW_MARGIN = 10
