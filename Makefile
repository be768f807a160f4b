# osmanthus-dts build

LEVELS := dts_slice dts_scoreboard osmanthus_dts
PARTITIONS := dts_slice dts_scoreboard
STAGES := synth floorplan place cts route final

NUM_CORES ?= 8
BUILD := $(CURDIR)/build/flow
export TMPDIR := /tmp

# The platform sets DONT_USE_CELLS unconditionally, so the list goes on make's
# command line. DFFHQx4 is barred because it has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1).mk WORK_HOME=$(BUILD)/$(1) \
	NUM_CORES=$(NUM_CORES) "DONT_USE_CELLS=$(DONT_USE)"
results = $(BUILD)/$(1)/results/asap7/$(1)/base

# Layout of record of each level, base or the ECO round's eco variant
variant = $(shell awk '$$1 == "$(1)" {print $$2}' flow/layout_variants)
layout = $(BUILD)/$(1)/results/asap7/$(1)/$(call variant,$(1))

.PHONY: all synth floorplan place cts route final signoff abstracts views model bench-wrap fourstate test ci clean
all: place

# Stages of each level, for example make place-dts_slice
synth-%:
	$(call orfs,$*) synth
floorplan-%:
	$(call orfs,$*) floorplan
place-%:
	$(call orfs,$*) place
cts-%:
	$(call orfs,$*) cts
route-%:
	$(call orfs,$*) route
final-%:
	$(call orfs,$*) finish

# The top reads each partition's abstract, one Liberty view a corner, each written
# in a session of its own. The typical view serves the sign-off checks that read a
# typical corner. ABSTRACT_FROM picks the partition's stage: 6_final for sign-off,
# 4_cts to start the top before the partitions are routed, 2_floorplan in CI. The
# floorplan's LEF has no pin shapes yet (pins are placed with the cells), so it
# serves the top's synthesis and early check only.
ABSTRACT_FROM ?= 6_final
abstract_stage = $(patsubst 2_floorplan,floorplan,$(patsubst 3_place,place,$(patsubst 4_cts,cts,$(patsubst 6_final,final,$(ABSTRACT_FROM)))))
# Views from 6_final come from the level's layout of record, which for an eco
# variant must be built first (make eco-LEVEL).
abstract_variant = $(if $(filter 6_final,$(ABSTRACT_FROM)),$(call variant,$(1)),base)
abstract-%:
	$(MAKE) --no-print-directory $(abstract_stage)-$*
	test -s $(BUILD)/$*/results/asap7/$*/$(call abstract_variant,$*)/$(ABSTRACT_FROM).odb
	$(call orfs,$*) FLOW_VARIANT=$(call abstract_variant,$*) ABSTRACT_FROM=$(ABSTRACT_FROM) CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl run
	$(call orfs,$*) FLOW_VARIANT=$(call abstract_variant,$*) ABSTRACT_FROM=$(ABSTRACT_FROM) CORNERS=fast RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl run
	$(call orfs,$*) FLOW_VARIANT=$(call abstract_variant,$*) ABSTRACT_FROM=$(ABSTRACT_FROM) CORNERS=typical RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl run
abstracts: $(foreach level,$(PARTITIONS),abstract-$(level))

# The early views: each partition's abstract from its clock tree, in the folder
# early beside its base results. Their LEF is the final one (the pins are placed
# with the cells, and the obstructions cover the whole outline), so the top is
# synthesized, placed and given its tree on them while the partitions route, and
# is routed on the final views.
early_dir = $(BUILD)/$(1)/results/asap7/$(1)/early
early-abstract-%: cts-%
	$(call orfs,$*) FLOW_VARIANT=base ABSTRACT_FROM=4_cts ABSTRACT_DIR=$(call early_dir,$*) CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl run
	$(call orfs,$*) FLOW_VARIANT=base ABSTRACT_FROM=4_cts ABSTRACT_DIR=$(call early_dir,$*) CORNERS=fast RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl run
	$(call orfs,$*) FLOW_VARIANT=base ABSTRACT_FROM=4_cts ABSTRACT_DIR=$(call early_dir,$*) CORNERS=typical RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl run
abstracts-early: $(foreach level,$(PARTITIONS),early-abstract-$(level))

# The top's stages up to placement read the early views (TOP_VIEWS=early), and
# its tree, routing and the final report read the final ones, since the tree
# lines the partitions' registers up with the top's through their views. Routing and finishing run as
# the flow's do- steps, which check no dates, since the views' dates change while
# the top's earlier results stay valid; each is skipped where its result exists.
# KEEP_ABSTRACTS=1 builds the top on the views already written (CI writes them
# from the partitions' floorplans).
top_results = $(BUILD)/osmanthus_dts/results/asap7/osmanthus_dts/base
synth-osmanthus_dts: $(if $(KEEP_ABSTRACTS),,abstracts-early)
	$(call orfs,osmanthus_dts) TOP_VIEWS=early synth
floorplan-osmanthus_dts: synth-osmanthus_dts
	$(call orfs,osmanthus_dts) TOP_VIEWS=early floorplan
place-osmanthus_dts: floorplan-osmanthus_dts
	$(call orfs,osmanthus_dts) TOP_VIEWS=early place
# The top's tree stage ends with a repair on global-route parasitics
# (grt_repair.tcl): route, repair_design, route again and repair_timing, each in
# a session of its own, the last of which writes 4_cts.odb.
grt_repair = test -s $(top_results)/$(3) || $(call orfs,osmanthus_dts) GRT_REPAIR_STEP=$(1) GRT_REPAIR_IN=$(2) \
	GRT_REPAIR_OUT=$(3) RUN_SCRIPT=$(CURDIR)/flow/scripts/grt_repair.tcl RUN_LOG_NAME_STEM=$(basename $(3)) run
cts-osmanthus_dts: place-osmanthus_dts $(if $(KEEP_ABSTRACTS),,abstracts)
	test -s $(top_results)/4_1_cts.odb || $(call orfs,osmanthus_dts) do-4_1_cts
	$(call grt_repair,route,4_1_cts.odb,4_2_grt_first.odb)
	$(call grt_repair,design,4_2_grt_first.odb,4_3_repair_design.odb)
	$(call grt_repair,route,4_3_repair_design.odb,4_4_grt_second.odb)
	$(call grt_repair,timing,4_4_grt_second.odb,4_cts.odb)
	test -s $(top_results)/4_cts.odb
route-osmanthus_dts: cts-osmanthus_dts
	test -s $(top_results)/5_route.odb || { \
		test -s $(top_results)/5_1_grt.odb || $(call orfs,osmanthus_dts) do-5_1_grt; \
		$(call orfs,osmanthus_dts) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc; }
# The top's final stage. The fourteenth build's detailed route ends on 2
# markers on M2 (flow/osmanthus_dts.mk), which its own iterations do not clear,
# so the marker stage mends them on the routed database before the final
# report, with the ECO round's script (flow/scripts/eco_route.tcl) in its
# later passes, each of which routes only the listed nets with every other net
# held:
# - a short between lane 3's _130_ and lane 2's net13392 at pin C of lane 2's
#   _706_, where _130_ crossed on its way to the inverter _621_ that drives
#   bus_data[452]. Every M2 to M4 track across _706_'s row there is taken by
#   other nets and _706_'s pin vias, and routing _130_ again, with its guides
#   widened up to M7 and a keep-out over the row, left 2 markers at the
#   inverter's pin. _621_ is moved next to the registers that drive _130_,
#   between bus_data[452]'s two loads, and both nets are routed again with
#   wide guides.
# - a spacing error between pa_data[506]'s via and slice 2's obstruction: a
#   via on the last M3 track west of the slice reaches within 13 nm of it, so
#   a keep-out on M2 and M4 along that track keeps vias off it.
# A later pass routes again the nets named in any marker or corner conflict
# that a pass leaves, up to ECO_ROUTE_PASSES; sign-off's routing check judges
# what is left.
TOP_MARKER_NETS = g_lane\[3\].u_lane_bus/_130_ pa_data\[506\] bus_data\[452\]
TOP_MARKER_MOVES = g_lane\[3\].u_lane_bus/_621_ 336.5 223.3
TOP_MARKER_GUIDES = g_lane\[3\].u_lane_bus/_130_ 1.2 pa_data\[506\] 1.2 bus_data\[452\] 1.2
TOP_MARKER_KEEP_OUTS = M2 297.17 10.8 297.216 219.913 M4 297.17 10.8 297.216 219.913
TOP_MARKER_END_ITERATION = 25
# The passes run on 4 threads, on which the router repeats its result exactly
TOP_MARKER_THREADS = 4
# The router keeps no corner spacing against held wires, so a pass can leave a
# corner conflict that the next pass routes again
final-osmanthus_dts: ECO_ROUTE_PASSES = 8
final-osmanthus_dts: route-osmanthus_dts
	test -s $(top_results)/6_final.gds || { \
		$(call orfs,osmanthus_dts) do-6_1_fill do-6_1_fill.sdc && \
		{ $(foreach net,$(TOP_MARKER_NETS),echo '$(net)';) } > $(top_results)/eco_reroute.txt && \
		cp flow/scripts/eco_route.tcl $(top_results)/eco_route.tcl && \
		for pass in $$(seq 2 $(ECO_ROUTE_PASSES)); do \
			if [ ! -s $(top_results)/eco_reroute.txt ]; then break; fi; \
			echo "final: marker pass $$pass routes $$(wc -l < $(top_results)/eco_reroute.txt) nets again"; \
			if [ $$pass -eq 2 ]; then edits="ECO_MOVES=$(TOP_MARKER_MOVES)"; guides="ECO_WIDE_GUIDES=$(TOP_MARKER_GUIDES)"; \
			else edits=ECO_MOVES=; guides=ECO_WIDE_GUIDES=; fi; \
			$(call orfs,osmanthus_dts) NUM_CORES=$(TOP_MARKER_THREADS) ECO_PASS=$$pass ECO_ROUTE_END_ITERATION=$(TOP_MARKER_END_ITERATION) \
				"$$edits" "$$guides" ECO_WIDE_GUIDE_LAYER=M7 'ECO_KEEP_OUTS=$(TOP_MARKER_KEEP_OUTS)' \
				RUN_SCRIPT=$(top_results)/eco_route.tcl RUN_LOG_NAME_STEM=5_4_marker_route_$$pass run || exit 1; \
		done && \
		if [ -s $(top_results)/eco_reroute.txt ]; then \
			echo "final: $$(wc -l < $(top_results)/eco_reroute.txt) nets still listed after the marker passes"; \
		fi && \
		$(call orfs,osmanthus_dts) do-6_final.sdc do-6_report do-gds; }

# Bump feed points of the top for the IR-drop check, from its power grid
bumps:
	DATABASE=$(call results,osmanthus_dts)/2_floorplan.odb OUTPUT=signoff/osmanthus_dts.bumps.toml \
		openroad -no_init -exit -threads 1 scripts/bump_sources.tcl

include views.mk

# The final report with its closure stage, and the GDS, again on the routed
# database, without remaking earlier stages
report-%:
	$(call orfs,$*) do-6_report do-gds

# ECO round on a routed partition, for example make eco-dts_slice. It reads the
# base variant's final database and writes the variant eco beside it, then runs
# the final report and the GDS step there without remaking earlier stages. The
# first pass makes the edits and routes the changed nets. Each later pass, in a
# session of its own, routes again the nets that the pass before listed, until
# the list is empty. ECO_FIRST_PASS=2 goes on from the eco variant's database.
ECO_FROM ?= base
ECO_PORT_BUFFER ?= BUFx2_ASAP7_75t_R
ECO_SLEW_MARGIN ?= 10
ECO_SETUP_MARGIN ?= 15
ECO_HOLD_REPAIR_MARGIN ?= 5
ECO_ROUTE_PASSES ?= 4
ECO_ROUTE_END_ITERATION ?= 6
ECO_FIRST_PASS ?= 1
# ECO_REROUTE=all routes the whole block again after the edits, from the kept
# guides, in a single pass. Left empty, only the changed nets are routed.
ECO_REROUTE ?=
# Pairs of a register pattern and a clock leaf net to move it to, for example
# ECO_CLOCK_MOVES='u_descriptor_arbiter/eligible?4??_SDFFE_PN1P_ clknet_leaf_36_clk_regs'.
# Both leaves are routed again, which moves their other registers' clocks too.
ECO_CLOCK_MOVES ?=
# Pairs of a clock leaf buffer and a threshold variant of its master, for example
# ECO_CLOCK_SWAPS='clkbuf_leaf_34_clk_regs BUFx24_ASAP7_75t_SL'. The swap keeps the
# wires, so make eco-clock-LEVEL applies it to the eco database alone. The swap
# reads the extraction of the round's final report, so the round makes its
# report and GDS first, then swaps and makes them again.
ECO_CLOCK_SWAPS ?=

# The scoreboard's layout of record, eco-10: the setup, hold and slew repairs,
# the move of eligible[4] to an earlier leaf against port skew, the whole block
# routed again, and an SLVT leaf buffer for the registers that the move left
# late (runs/eco-dts_scoreboard.rst)
eco-dts_scoreboard: ECO_REROUTE = all
eco-dts_scoreboard: ECO_CLOCK_MOVES = u_descriptor_arbiter/eligible?4??_SDFFE_PN1P_ clknet_leaf_36_clk_regs
eco-dts_scoreboard eco-clock-dts_scoreboard: ECO_CLOCK_SWAPS = clkbuf_leaf_34_clk_regs BUFx24_ASAP7_75t_SL

# The slice's round: hold at FF missed by 3.5 ps on one scan hop after routing
# (u_drain/m_axi_wdata[10] to slot_written[31]/SI), with setup met (+1.2 ps in
# sign-off). With the 15 ps setup margin and the whole block routed again,
# setup repair stopped on RSZ-0074 (a 73-pin net in g_lane[3].u_queue whose
# global route reached one of its pins), so setup is left as routed and only
# the changed nets are routed again, on 8 threads.
eco-dts_slice: ECO_SETUP_MARGIN = 0
eco-dts_slice: override NUM_CORES = 8

# The top's round routes the whole block again from the kept guides, on 10
# threads: the top's changed nets reach across the die, and the route stage's
# detailed route of the whole top took 51.5 minutes on 11 threads (route-7).
eco-osmanthus_dts: ECO_REROUTE = all
eco-osmanthus_dts: override NUM_CORES = 10

# OpenROAD reads its script as it runs, so the round runs a copy of it.
eco_results = $(BUILD)/$(1)/results/asap7/$(1)/eco
eco-%: override NUM_CORES = 3
eco-%:
	mkdir -p $(call eco_results,$*)
	cp flow/scripts/eco_route.tcl $(call eco_results,$*)/eco_route.tcl
	for pass in $$(seq $(ECO_FIRST_PASS) $(ECO_ROUTE_PASSES)); do \
		if [ $$pass -gt 1 ] && [ ! -s $(call eco_results,$*)/eco_reroute.txt ]; then break; fi; \
		echo "eco: pass $$pass"; \
		$(call orfs,$*) FLOW_VARIANT=eco ECO_PASS=$$pass ECO_FROM=$(ECO_FROM) ECO_PORT_BUFFER=$(ECO_PORT_BUFFER) \
			ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
			ECO_HOLD_REPAIR_MARGIN=$(ECO_HOLD_REPAIR_MARGIN) ECO_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION) \
			'ECO_CLOCK_MOVES=$(ECO_CLOCK_MOVES)' ECO_REROUTE=$(ECO_REROUTE) \
			RUN_SCRIPT=$(call eco_results,$*)/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route_$$pass run || exit 1; \
	done
	if [ -s $(call eco_results,$*)/eco_reroute.txt ]; then \
		echo "eco: $$(wc -l < $(call eco_results,$*)/eco_reroute.txt) nets still listed after $(ECO_ROUTE_PASSES) passes"; \
	fi
	$(call orfs,$*) FLOW_VARIANT=eco do-6_report do-gds
	$(if $(ECO_CLOCK_SWAPS),$(call eco_clock_swap,$*) && $(call orfs,$*) FLOW_VARIANT=eco do-6_report do-gds)

eco_clock_swap = cp flow/scripts/eco_clock_swap.tcl $(call eco_results,$(1))/eco_clock_swap.tcl && \
	$(call orfs,$(1)) FLOW_VARIANT=eco 'ECO_CLOCK_SWAPS=$(ECO_CLOCK_SWAPS)' \
		RUN_SCRIPT=$(call eco_results,$(1))/eco_clock_swap.tcl RUN_LOG_NAME_STEM=5_5_eco_clock_swap run
eco-clock-%: override NUM_CORES = 3
eco-clock-%:
	$(call eco_clock_swap,$*)
	$(call orfs,$*) FLOW_VARIANT=eco do-6_report do-gds

# Every level to a stage
synth: $(foreach level,$(LEVELS),synth-$(level))
floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
place: $(foreach level,$(LEVELS),place-$(level))
cts: $(foreach level,$(LEVELS),cts-$(level))
route: $(foreach level,$(LEVELS),route-$(level))
final: $(foreach level,$(LEVELS),final-$(level))

# Sign-off, partitions first, then the project's own checks on the final databases
signoff-%: final-%
	signoff run signoff/$*.toml
signoff-osmanthus_dts: signoff-dts_slice signoff-dts_scoreboard abstracts
signoff-dts_scoreboard: eco-dts_scoreboard
signoff-dts_slice: eco-dts_slice
signoff: $(foreach level,$(LEVELS),signoff-$(level))
	scripts/project_checks.sh

# Single project checks
targets-%:
	scripts/targets.sh $*
flat-timing:
	scripts/flat_sta.sh
ir-budget:
	python3 scripts/ir_budget.py

# Project checks on a placed database
check-floorplan-%:
	LEVEL=$* DATABASE=$(call results,$*)/3_place.odb openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl
slvt-%:
	DATABASE=$(call results,$*)/3_place.odb openroad -no_init -exit -threads 1 scripts/slvt_share.tcl

model:
	$(MAKE) -C model

# The sequence-wrap run, too long for the sign-off bench's time budget
bench-wrap:
	scripts/bench_run.sh +test=wrap

# Layout picture of a level's latest database, for example make picture-osmanthus_dts
PICTURE_STAGE ?= 3_place
# Drawn large, so that every cell shows, and scaled down with ImageMagick.
picture-%:
	QT_QPA_PLATFORM=offscreen DATABASE=$(call results,$*)/$(PICTURE_STAGE).odb PICTURE=$(BUILD)/$*-$(PICTURE_STAGE).png \
		PICTURE_PIXELS=2400 openroad -no_init -exit scripts/layout_picture.tcl
	magick $(BUILD)/$*-$(PICTURE_STAGE).png -resize 720x runs/$*-$(PICTURE_STAGE).png

# Scan shift through every chain of a level, and the four-state reset check
SCAN_STAGE ?= 6_final
scan-shift-%:
	scripts/scan_shift_sim.sh $* $(if $(filter 6_final,$(SCAN_STAGE)),$(call layout,$*),$(call results,$*))/$(SCAN_STAGE).odb
fourstate:
	scripts/fourstate_sim.sh

# The checks that CI runs
test:
	scripts/test.sh

ci:
	.ci/run

# Revision B sources
# rtl/ is copied and patched again whenever the patch or rtl/ differs in
# content from what the copy was made from, because a checkout gives the files
# new dates without new content. Other revision B steps can join the rev_b
# target with rules of their own.
REV_B := build/rev_b
.PHONY: rev_b rev_b-rtl
rev_b: rev_b-rtl
rev_b-rtl:
	@sum=$$(cat eco/rev_b/rtl.patch rtl/* | sha256sum); \
	if [ -d $(REV_B)/rtl ] && [ "$$sum" = "$$(cat $(REV_B)/rtl.sum 2>/dev/null)" ]; then \
		echo "rev_b-rtl: $(REV_B)/rtl is up to date"; \
	else \
		echo "rev_b-rtl: applying eco/rev_b/rtl.patch to a copy of rtl/ in $(REV_B)/rtl"; \
		rm -rf $(REV_B)/rtl $(REV_B)/rtl.sum && mkdir -p $(REV_B) && cp -r rtl $(REV_B)/rtl && \
		patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(REV_B)/rtl < eco/rev_b/rtl.patch || { rm -rf $(REV_B)/rtl; exit 1; }; \
		echo "$$sum" > $(REV_B)/rtl.sum; \
	fi

# Revision B testbench
# tb/ is copied and patched again whenever the patch or tb/ differs in content
# from what the copy was made from.
rev_b: rev_b-tb
.PHONY: rev_b-tb
rev_b-tb:
	@sum=$$(cat eco/rev_b/tb.patch tb/* | sha256sum); \
	if [ -d $(REV_B)/tb ] && [ "$$sum" = "$$(cat $(REV_B)/tb.sum 2>/dev/null)" ]; then \
		echo "rev_b-tb: $(REV_B)/tb is up to date"; \
	else \
		echo "rev_b-tb: applying eco/rev_b/tb.patch to a copy of tb/ in $(REV_B)/tb"; \
		rm -rf $(REV_B)/tb $(REV_B)/tb.sum && mkdir -p $(REV_B) && cp -r tb $(REV_B)/tb && \
		patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(REV_B)/tb < eco/rev_b/tb.patch || { rm -rf $(REV_B)/tb; exit 1; }; \
		echo "$$sum" > $(REV_B)/tb.sum; \
	fi

# Revision B ECO on the slice
# Revision B is synthesized from the patched sources with revision A's script
# and settings, in the flow variant rev_b. The round then edits a copy of
# revision A's layout of record and writes its own database in rev_b. A second
# session repairs timing on that database's own extraction and routes what it
# changed, and the final report and the GDS follow. OpenROAD reads its script
# as it runs, so each session runs a copy of it.
# Setup is repaired without margin, as in revision A's round. The round's
# router stops after its sixth iteration, because its seventh (the first on
# stubborn tiles) grew past the machine's 47 GB. The repair session routes the
# nets of the markers and corner pairs that are left, with the few nets of its
# own repair, and runs again while any are listed, at most three times.
rev_b_results := $(BUILD)/dts_slice/results/asap7/dts_slice/rev_b
rev_b_scripts := eco_rev_b.tcl eco_rev_b_route.tcl eco_rev_b_repair.tcl
REV_B_SETUP_MARGIN ?= 0
REV_B_HOLD_MARGIN ?= 5
REV_B_REPAIR_SETUP_MARGIN ?= 0
REV_B_ROUTE_END_ITERATION ?= 6
REV_B_REPAIR_ROUTE_END_ITERATION ?= 20
.PHONY: synth-rev_b-dts_slice eco-rev_b-dts_slice signoff-rev_b-dts_slice
rev_b: eco-rev_b-dts_slice
synth-rev_b-dts_slice eco-rev_b-dts_slice: override NUM_CORES = 4
synth-rev_b-dts_slice: rev_b-rtl
	$(call orfs,dts_slice) FLOW_VARIANT=rev_b SLICE_RTL_DIR=$(CURDIR)/$(REV_B)/rtl synth
eco-rev_b-dts_slice: synth-rev_b-dts_slice
	mkdir -p $(rev_b_results)
	cp $(addprefix flow/scripts/,$(rev_b_scripts)) $(rev_b_results)/
	$(call orfs,dts_slice) FLOW_VARIANT=rev_b ECO_FROM=$(call variant,dts_slice) \
		ECO_SETUP_MARGIN=$(REV_B_SETUP_MARGIN) ECO_HOLD_REPAIR_MARGIN=$(REV_B_HOLD_MARGIN) \
		ECO_ROUTE_END_ITERATION=$(REV_B_ROUTE_END_ITERATION) \
		RUN_SCRIPT=$(rev_b_results)/eco_rev_b.tcl RUN_LOG_NAME_STEM=5_4_eco_rev_b run
	for session in 1 2 3; do \
		if [ ! -s $(rev_b_results)/eco_rev_b_reroute.txt ] && [ $$session -gt 1 ]; then break; fi; \
		$(call orfs,dts_slice) FLOW_VARIANT=rev_b ECO_FROM=$(call variant,dts_slice) \
			ECO_SETUP_MARGIN=$(REV_B_REPAIR_SETUP_MARGIN) ECO_HOLD_REPAIR_MARGIN=$(REV_B_HOLD_MARGIN) \
			ECO_ROUTE_END_ITERATION=$(REV_B_REPAIR_ROUTE_END_ITERATION) \
			RUN_SCRIPT=$(rev_b_results)/eco_rev_b_repair.tcl RUN_LOG_NAME_STEM=5_5_eco_rev_b_repair_$$session run || exit 1; \
	done
	$(call orfs,dts_slice) FLOW_VARIANT=rev_b do-6_report do-gds
signoff-rev_b-dts_slice: eco-rev_b-dts_slice
	signoff run signoff/dts_slice_rev_b.toml
signoff: signoff-rev_b-dts_slice

clean:
	rm -rf $(BUILD)
