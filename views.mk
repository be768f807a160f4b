# Hand-off views

# Every level's views go to build/views/REVISION/LEVEL, taken from its layout of
# record. The rules read built databases only and stop on a missing input, so
# build the levels first (make final-osmanthus_dts, make abstracts, make
# eco-rev_b-dts_slice).
VIEWS := $(CURDIR)/build/views
view_dir = $(VIEWS)/$(1)/$(2)
abstract_script := $(CURDIR)/flow/scripts/abstract.tcl
record_files := 6_final.odb 6_final.gds 6_final.v 6_final.spef 6_final.sdc
slice_rev_b := $(BUILD)/dts_slice/results/asap7/dts_slice/rev_b
top_rev_b := $(BUILD)/osmanthus_dts/results/asap7/osmanthus_dts/rev_b

# Stop on a missing or empty input
need = for file in $(1); do test -s $$file || { echo "views: $$file is missing or empty" >&2; exit 1; }; done

# Abstract views of a partition, written beside its layout of record
abstract_files = $(addprefix $(call layout,$(1))/,$(1).lef $(1)_slow.lib $(1)_typical.lib $(1)_fast.lib)

# Copy a level's database, GDS, netlist, SPEF and SDC. The kit has one set of
# extraction rules, so the one SPEF serves every corner.
define copy_views
	cp $(2)/6_final.odb $(3)/$(1).odb
	cp $(2)/6_final.gds $(3)/$(1).gds
	cp $(2)/6_final.v $(3)/$(1).v
	for corner in slow typical fast; do cp $(2)/6_final.spef $(3)/$(1)_$$corner.spef; done
	cp constraints/$(1).func.sdc constraints/$(1).shift.sdc $(3)/
endef

# Write a level's timing models and LEF, one corner a session
define write_views
	$(call orfs,$(1)) FLOW_VARIANT=$(2) ABSTRACT_FROM=6_final ABSTRACT_DIR=$(3) CORNERS=slow \
		RUN_SCRIPT=$(abstract_script) RUN_LOG_NAME_STEM=views_slow $(4) run
	$(call orfs,$(1)) FLOW_VARIANT=$(2) ABSTRACT_FROM=6_final ABSTRACT_DIR=$(3) CORNERS=typical \
		RUN_SCRIPT=$(abstract_script) RUN_LOG_NAME_STEM=views_typical $(4) run
	$(call orfs,$(1)) FLOW_VARIANT=$(2) ABSTRACT_FROM=6_final ABSTRACT_DIR=$(3) CORNERS=fast \
		RUN_SCRIPT=$(abstract_script) RUN_LOG_NAME_STEM=views_fast $(4) run
endef

# A partition of revision A, with the abstracts that make abstracts wrote
# beside its layout of record, which the top is built on
define partition_views
	@$(call need,$(addprefix $(call layout,$(1))/,$(record_files)) $(call abstract_files,$(1)))
	rm -rf $(call view_dir,$(2),$(1)) && mkdir -p $(call view_dir,$(2),$(1))
	$(call copy_views,$(1),$(call layout,$(1)),$(call view_dir,$(2),$(1)))
	cp $(call abstract_files,$(1)) $(call view_dir,$(2),$(1))/
	ls -l $(call view_dir,$(2),$(1))
endef

VIEW_TARGETS := views-rev_a-dts_slice views-rev_a-dts_scoreboard views-rev_b-dts_scoreboard views-rev_b-dts_slice \
	views-rev_a-osmanthus_dts views-rev_b-osmanthus_dts
.PHONY: views-rev_a views-rev_b $(VIEW_TARGETS)
views: $(VIEW_TARGETS)
views-rev_a: $(filter views-rev_a-%,$(VIEW_TARGETS))
views-rev_b: $(filter views-rev_b-%,$(VIEW_TARGETS))

# Run the sessions one at a time
.NOTPARALLEL: views views-rev_a views-rev_b views-rev_b-osmanthus_dts
$(VIEW_TARGETS): override NUM_CORES = 4

# Partitions of revision A, and revision A's scoreboard again for revision B
views-rev_a-dts_slice:
	$(call partition_views,dts_slice,rev_a)
views-rev_a-dts_scoreboard:
	$(call partition_views,dts_scoreboard,rev_a)
views-rev_b-dts_scoreboard:
	$(call partition_views,dts_scoreboard,rev_b)

# Revision B's slice, from the rev_b round, with its timing models and LEF
# written here. The top is not rebuilt for revision B, so the LEF must equal
# the one that the top was built on.
views-rev_b-dts_slice:
	@$(call need,$(addprefix $(slice_rev_b)/,$(record_files)) $(call layout,dts_slice)/dts_slice.lef)
	rm -rf $(call view_dir,rev_b,dts_slice) && mkdir -p $(call view_dir,rev_b,dts_slice)
	$(call write_views,dts_slice,rev_b,$(call view_dir,rev_b,dts_slice))
	cmp -s $(call view_dir,rev_b,dts_slice)/dts_slice.lef $(call layout,dts_slice)/dts_slice.lef || { \
		echo "views: the revision B slice's LEF differs from $(call layout,dts_slice)/dts_slice.lef, on which the top was built" >&2; \
		exit 1; }
	$(call copy_views,dts_slice,$(slice_rev_b),$(call view_dir,rev_b,dts_slice))
	ls -l $(call view_dir,rev_b,dts_slice)

# Revision A's top, from its final database, timed on the partitions' views
views-rev_a-osmanthus_dts:
	@$(call need,$(addprefix $(call layout,osmanthus_dts)/,$(record_files)) $(foreach level,$(PARTITIONS),$(call abstract_files,$(level))))
	rm -rf $(call view_dir,rev_a,osmanthus_dts) && mkdir -p $(call view_dir,rev_a,osmanthus_dts)
	$(call write_views,osmanthus_dts,$(call variant,osmanthus_dts),$(call view_dir,rev_a,osmanthus_dts))
	$(call copy_views,osmanthus_dts,$(call layout,osmanthus_dts),$(call view_dir,rev_a,osmanthus_dts))
	ls -l $(call view_dir,rev_a,osmanthus_dts)

# Revision B's top is revision A's top database with the slices on revision B's
# abstract, in the top's variant rev_b. Its GDS is revision A's with revision
# B's slice layout in place of revision A's, and its timing models are written
# on revision B's slice models. Its netlist, SPEF and LEF are revision A's.
rev_b_block_lib = $(call view_dir,rev_b,dts_slice)/dts_slice_$(1).lib $(call layout,dts_scoreboard)/dts_scoreboard_$(1).lib
rev_b_block_libs = 'BLOCK_SLOW_LIBS=$(call rev_b_block_lib,slow)' 'BLOCK_TYPICAL_LIBS=$(call rev_b_block_lib,typical)' \
	'BLOCK_FAST_LIBS=$(call rev_b_block_lib,fast)'
views-rev_b-osmanthus_dts: views-rev_b-dts_slice views-rev_a-osmanthus_dts
	@$(call need,$(addprefix $(call layout,osmanthus_dts)/,$(record_files)) $(call abstract_files,dts_scoreboard))
	rm -rf $(top_rev_b) && mkdir -p $(top_rev_b)
	TOP_DATABASE=$(call layout,osmanthus_dts)/6_final.odb SLICE_LEF=$(call view_dir,rev_b,dts_slice)/dts_slice.lef \
		OUTPUT=$(top_rev_b)/6_final.odb openroad -no_init -exit -threads $(NUM_CORES) flow/scripts/rev_b_top.tcl
	test -s $(top_rev_b)/6_final.odb
	cp $(addprefix $(call layout,osmanthus_dts)/,6_final.v 6_final.spef 6_final.sdc) $(top_rev_b)/
	klayout -b -r flow/scripts/replace_block_gds.py -rd top_gds=$(call layout,osmanthus_dts)/6_final.gds \
		-rd block_gds=$(call view_dir,rev_b,dts_slice)/dts_slice.gds -rd block=dts_slice -rd out_gds=$(top_rev_b)/6_final.gds
	rm -rf $(call view_dir,rev_b,osmanthus_dts) && mkdir -p $(call view_dir,rev_b,osmanthus_dts)
	$(call write_views,osmanthus_dts,rev_b,$(call view_dir,rev_b,osmanthus_dts),$(rev_b_block_libs))
	cmp -s $(call view_dir,rev_b,osmanthus_dts)/osmanthus_dts.lef $(call view_dir,rev_a,osmanthus_dts)/osmanthus_dts.lef || { \
		echo "views: the revision B top's LEF differs from revision A's" >&2; exit 1; }
	$(call copy_views,osmanthus_dts,$(top_rev_b),$(call view_dir,rev_b,osmanthus_dts))
	ls -l $(call view_dir,rev_b,osmanthus_dts)

# Revision B sign-off of the top, on the database and GDS above
.PHONY: signoff-rev_b-osmanthus_dts
signoff-rev_b-osmanthus_dts: signoff-rev_b-dts_slice signoff-dts_scoreboard final-osmanthus_dts rev_b-tb
	$(MAKE) --no-print-directory views-rev_b-osmanthus_dts
	signoff run signoff/osmanthus_dts_rev_b.toml
signoff: signoff-rev_b-osmanthus_dts
