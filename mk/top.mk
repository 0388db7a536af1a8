# ============================================================================
# top.mk: top level synthesis, floorplan and placement
# ============================================================================

FLOW_HOME       ?= /opt/orfs/flow
BUILD_ROOT      ?= build
TOP_BUILD       := $(BUILD_ROOT)/rsq_top
TOP_ORFS        := $(abspath $(TOP_BUILD)/orfs)
TOP_CONFIG      := flow/rsq_top/config.mk
TOP_BACKEND     := flow/rsq_top/backend.mk
TOP_RESULTS     := $(TOP_ORFS)/results/asap7/rsq_top/base
TOP_STAGES      := $(TOP_BUILD)/stages
TOP_STAMPS      := $(TOP_BUILD)/stamps
# The top is built on the slice's views with its clock tree, before the
# slice is routed, so that both levels route side by side. Sign-off times
# the top with the slice's final views.
TOP_SLICE_VIEWS ?= build/rsq_slice/cts_views
TOP_SLICE_STUB  := $(TOP_BUILD)/rsq_slice_stub.sv

# Netlist for signoff's early run
TOP_EARLY_DB := $(TOP_BUILD)/synth.v

# The platform sets DONT_USE_CELLS itself, so it goes on the command line.
# DFFHQx4 has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_RTL := rtl/rsq_pkg.sv \
           $(filter-out rtl/rsq_pkg.sv rtl/rsq_bank.sv $(wildcard rtl/rsq_slice*.sv),$(sort $(wildcard rtl/*.sv))) \
           $(TOP_SLICE_STUB)
TOP_SDC := flow/rsq_top/func.sdc flow/rsq_top/shift.sdc flow/rsq_top/interface.sdc
TOP_SLICE_FILES := $(addprefix $(TOP_SLICE_VIEWS)/,rsq_slice.lef rsq_slice_slow.lib rsq_slice_fast.lib)

# Wire RC for the stage scripts (SET_RC_TCL) and for the flow's own tree and
# global route stages (LAYER_PARASITICS_FILE), as in mk/slice.mk
TOP_FLOW = TMPDIR=/tmp BUILD_ROOT=$(BUILD_ROOT) $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_BACKEND) WORK_HOME=$(TOP_ORFS) NUM_CORES=$(FLOW_THREADS) \
  SET_RC_TCL=$(abspath flow/common/layer_rc.tcl) \
  LAYER_PARASITICS_FILE=$(abspath flow/common/layer_rc.tcl) \
  DONT_USE_CELLS='$(TOP_DONT_USE)' SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) \
  TOP_RTL='$(abspath $(TOP_RTL))'

# One openroad session on a stage script, in the flow's environment
top_run = $(TOP_FLOW) run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(basename $(notdir $(1)))

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A checkout gives every file a new date, so each stage depends on a stamp
# that holds the md5 sums of its inputs, and any settings given on make's
# command line, and is rewritten only when they change.
define top_stamp
$(TOP_STAMPS)/$(1).md5: $(2) FORCE
	@mkdir -p $$(@D)
	@{ md5sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call top_stamp,synth,$(TOP_RTL) $(TOP_SDC) $(TOP_CONFIG) $(TOP_SLICE_FILES)))
$(eval $(call top_stamp,1_scan,flow/rsq_top/1_scan.tcl flow/common/session.tcl flow/common/scan.tcl))
$(eval $(call top_stamp,2_floorplan,flow/rsq_top/2_floorplan.tcl flow/common/session.tcl))
$(eval $(call top_stamp,3_macros,flow/rsq_top/3_macros.tcl flow/common/session.tcl))
$(eval $(call top_stamp,4_pins,flow/rsq_top/4_pins.tcl flow/common/session.tcl))
$(eval $(call top_stamp,5_power,flow/rsq_top/5_power.tcl flow/common/session.tcl flow/common/power.tcl))
$(eval $(call top_stamp,6_global_place,flow/common/layer_rc.tcl flow/rsq_top/6_global_place.tcl flow/common/session.tcl flow/common/place.tcl))
$(eval $(call top_stamp,7_place,flow/common/layer_rc.tcl flow/rsq_top/7_place.tcl flow/common/session.tcl flow/common/place.tcl flow/common/power.tcl flow/common/scan.tcl flow/common/clock.tcl $(TOP_BACKEND)))
$(eval $(call top_stamp,picture,flow/common/picture.tcl flow/common/picture.py))

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The slice's ports alone, read in place of its RTL
$(TOP_SLICE_STUB): rtl/rsq_slice.sv
	@mkdir -p $(@D)
	@{ sed -n '/^module rsq_slice/,/^);/p' $<; echo endmodule; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The flow's own rules follow file dates, so its synthesis is cleared first
# whenever the sources' contents change.
$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth.md5
	$(TOP_FLOW) clean_synth
	$(TOP_FLOW) synth

$(TOP_EARLY_DB): $(TOP_RESULTS)/1_synth.odb
	cp $(TOP_RESULTS)/1_2_yosys.v $@

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------

$(TOP_STAGES)/1_scan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_STAMPS)/1_scan.md5
	$(call top_run,flow/rsq_top/1_scan.tcl)

$(TOP_STAGES)/2_floorplan.odb: $(TOP_STAGES)/1_scan.odb $(TOP_STAMPS)/2_floorplan.md5
	$(call top_run,flow/rsq_top/2_floorplan.tcl)

$(TOP_STAGES)/3_macros.odb: $(TOP_STAGES)/2_floorplan.odb $(TOP_STAMPS)/3_macros.md5
	$(call top_run,flow/rsq_top/3_macros.tcl)

$(TOP_STAGES)/4_pins.odb: $(TOP_STAGES)/3_macros.odb $(TOP_STAMPS)/4_pins.md5
	$(call top_run,flow/rsq_top/4_pins.tcl)

$(TOP_STAGES)/5_power.odb: $(TOP_STAGES)/4_pins.odb $(TOP_STAMPS)/5_power.md5
	$(call top_run,flow/rsq_top/5_power.tcl)

$(TOP_STAGES)/6_global_place.odb: $(TOP_STAGES)/5_power.odb $(TOP_STAMPS)/6_global_place.md5
	$(call top_run,flow/rsq_top/6_global_place.tcl)

$(TOP_STAGES)/7_place.odb: $(TOP_STAGES)/6_global_place.odb $(TOP_STAMPS)/7_place.md5
	$(call top_run,flow/rsq_top/7_place.tcl)

$(TOP_BUILD)/rsq_top_placed.png: $(TOP_STAGES)/7_place.odb $(TOP_STAMPS)/picture.md5
	$(TOP_FLOW) run RUN_SCRIPT=flow/common/picture.tcl RUN_LOG_NAME_STEM=picture \
	  PICTURE_LEVEL=rsq_top PICTURE_STAGE=7_place

# ----------------------------------------------------------------------------
# Clock trunk and tree, routing, finishing and GDS
# ----------------------------------------------------------------------------

TOP_FINAL := $(TOP_BUILD)/results
TOP_INSERTION := $(TOP_SLICE_VIEWS)/rsq_slice_insertion_ps.txt

# Global route settings (below)
TOP_GRT_SETTINGS := ENABLE_RESISTANCE_AWARE=1

$(eval $(call top_stamp,cts,flow/common/layer_rc.tcl flow/common/clock.tcl flow/common/trunk.tcl flow/common/place.tcl flow/common/scan.tcl flow/common/eco_hold.tcl flow/common/repair.tcl flow/rsq_top/cts_pre.tcl flow/rsq_top/cts_post.tcl $(TOP_BACKEND) $(TOP_SDC) flow/rsq_top/flow.sdc $(TOP_INSERTION),layer parasitics flow/common/layer_rc.tcl))
$(eval $(call top_stamp,route,flow/common/layer_rc.tcl $(TOP_BACKEND) flow/common/repair.tcl flow/common/grt_pre.tcl flow/rsq_top/grt_pre.tcl,layer parasitics flow/common/layer_rc.tcl $(TOP_GRT_SETTINGS)))
$(eval $(call top_stamp,extract,flow/common/9_extract.tcl flow/common/eco.tcl flow/common/session.tcl))
$(eval $(call top_stamp,eco,flow/common/9_eco.tcl flow/common/eco.tcl flow/common/session.tcl flow/rsq_top/eco.tcl flow/rsq_top/flow.sdc))
$(eval $(call top_stamp,hold,flow/common/9_hold.tcl flow/common/eco.tcl flow/common/eco_hold.tcl flow/common/eco_skew.tcl flow/common/session.tcl flow/rsq_top/hold.tcl flow/rsq_top/flow.sdc))
$(eval $(call top_stamp,finish,$(TOP_BACKEND) flow/rsq_top/final_pre.tcl flow/rsq_top/8_names.tcl flow/common/session.tcl))

# The partition's register insertion (earliest, mean and latest, in ps at
# the slow corner) from the views that the top is built on, the clock-tree
# views; the tree stage's balance (flow/rsq_top/cts_post.tcl) fails without it
$(TOP_RESULTS)/4_cts.odb: $(TOP_STAGES)/7_place.odb $(TOP_STAMPS)/cts.md5 $(TOP_INSERTION)
	cp $(TOP_STAGES)/7_place.odb $(TOP_RESULTS)/3_place.odb
	cp flow/rsq_top/flow.sdc $(TOP_RESULTS)/3_place.sdc
	$(TOP_FLOW) RSQ_SLICE_INSERTION_PS="$$(cat $(TOP_INSERTION))" do-4_1_cts do-4_cts

# The stage's hook (flow/rsq_top/grt_pre.tcl) adds the global route capacity
# to the repair settings that the backend settings name, and is given here
# rather than there, since the placement stamps also read those settings.
# Global route weighs each layer's resistance, as the slice's does
# (mk/slice.mk).
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_STAMPS)/route.md5
	$(TOP_FLOW) do-5_1_grt PRE_GLOBAL_ROUTE_TCL=$(abspath flow/rsq_top/grt_pre.tcl) $(TOP_GRT_SETTINGS)

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(ROUTE_LOCKED) $(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The scripted ECO round on the routed database (flow/common/9_eco.tcl) and
# the final report, which takes its database in place of the flow's fill
# stage (the kit has no metal fill). Both time the top with the slice's final
# views, as sign-off does.
TOP_FINAL_VIEWS := $(addprefix $(SLICE_VIEWS)/,rsq_slice.lef rsq_slice_slow.lib rsq_slice_fast.lib)
TOP_FINAL_FLOW = $(subst SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)),SLICE_VIEWS=$(abspath $(SLICE_VIEWS)),$(TOP_FLOW))

$(TOP_STAGES)/9_extract.spef: $(TOP_RESULTS)/5_route.odb $(TOP_STAMPS)/extract.md5 $(TOP_FINAL_VIEWS)
	$(TOP_FINAL_FLOW) run RUN_SCRIPT=flow/common/9_extract.tcl RUN_LOG_NAME_STEM=9_extract

$(TOP_STAGES)/9_eco.odb: $(TOP_RESULTS)/5_route.odb $(TOP_STAGES)/9_extract.spef $(TOP_STAMPS)/eco.md5 $(TOP_FINAL_VIEWS)
	$(ROUTE_LOCKED) $(TOP_FINAL_FLOW) run RUN_SCRIPT=flow/common/9_eco.tcl RUN_LOG_NAME_STEM=9_eco

# Hold buffers where the flavour swaps fell short (flow/common/9_hold.tcl),
# with the slice's retry on a pin without an access point (mk/slice.mk)
TOP_HOLD_REROUTE := $(TOP_STAGES)/9_hold_reroute.txt

$(TOP_STAGES)/9_hold.odb: $(TOP_STAGES)/9_eco.odb $(TOP_STAMPS)/hold.md5 $(TOP_FINAL_VIEWS)
	rm -f $(TOP_HOLD_REROUTE)
	$(ROUTE_LOCK_SHELL); \
	for attempt in 1 2 3 4 5 6; do \
	  $(TOP_FINAL_FLOW) run RUN_SCRIPT=flow/common/9_hold.tcl RUN_LOG_NAME_STEM=9_hold \
	    HOLD_REROUTE_NETS=$(abspath $(TOP_HOLD_REROUTE)) && exit 0; \
	  test -s $(TOP_HOLD_REROUTE) || exit 1; \
	done; \
	exit 1

$(TOP_RESULTS)/6_final.odb: $(TOP_STAGES)/9_hold.odb $(TOP_STAMPS)/finish.md5
	cp $(TOP_STAGES)/9_hold.odb $(TOP_RESULTS)/6_1_fill.odb
	$(TOP_FINAL_FLOW) do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(TOP_FINAL_FLOW) run RUN_SCRIPT=flow/rsq_top/8_names.tcl RUN_LOG_NAME_STEM=8_names

# The slice's GDS as the top's merge reads it (flow/common/gds_partition.py):
# its vias renamed and its library cells left to the kit's GDS. It takes the
# place of backend.mk's ADDITIONAL_GDS on the GDS step's command line.
TOP_SLICE_MERGE_GDS := $(TOP_BUILD)/rsq_slice_merge.gds

$(TOP_SLICE_MERGE_GDS): $(SLICE_FINAL)/6_final.gds flow/common/gds_partition.py
	$(PYTHON_EXE) flow/common/gds_partition.py $< rsq_slice $@

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(TOP_SLICE_MERGE_GDS)
	$(TOP_FLOW) do-gds ADDITIONAL_GDS=$(abspath $(TOP_SLICE_MERGE_GDS))

$(TOP_FINAL)/6_final.odb: $(TOP_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	cp $< $@

$(TOP_FINAL)/6_final.gds: $(TOP_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# Pictures of the routed top and of its routing congestion, from the flow's
# final report, scaled down for the run records
TOP_REPORTS := $(TOP_ORFS)/reports/asap7/rsq_top/base

$(TOP_BUILD)/rsq_top_routed.png: $(TOP_RESULTS)/6_final.odb
	convert $(TOP_REPORTS)/final_routing.webp.png -resize 320x -colors 64 $@

$(TOP_BUILD)/rsq_top_congestion.png: $(TOP_RESULTS)/6_final.odb
	convert $(TOP_REPORTS)/final_congestion.webp.png -resize 320x -colors 64 $@

.PHONY: top-pictures
top-pictures: $(TOP_BUILD)/rsq_top_routed.png $(TOP_BUILD)/rsq_top_congestion.png

.PHONY: top-cts top-grt top-route top-eco top-hold top-final
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-eco: $(TOP_STAGES)/9_eco.odb
top-hold: $(TOP_STAGES)/9_hold.odb
top-final: $(TOP_FINAL)/6_final.odb $(TOP_FINAL)/6_final.gds

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

TOP_VIEWS := $(TOP_BUILD)/views
TOP_SPEF  := $(TOP_RESULTS)/6_final.spef

$(eval $(call top_stamp,views,flow/rsq_top/views.tcl flow/common/session.tcl flow/common/views.tcl $(TOP_SDC) flow/rsq_top/flow.sdc))

# The timing views and the insertion file read the flow's constraints,
# which leave scan_en free, so the views hold its arcs and those of both
# modes; the mode files hold it by case analysis
top_view = $(TOP_FINAL_FLOW) run RUN_SCRIPT=flow/rsq_top/views.tcl RUN_LOG_NAME_STEM=views_$(1) \
  VIEW_FOLDER=$(abspath $(TOP_VIEWS)) VIEW_DATABASE=$(abspath $(TOP_RESULTS)/6_final.odb) VIEW_SPEF=$(abspath $(TOP_SPEF))
top_timing_view = $(call top_view,$(1)) SDC_FILE=$(abspath flow/rsq_top/flow.sdc)

$(TOP_VIEWS)/rsq_top.lef $(TOP_VIEWS)/rsq_top_slow.lib $(TOP_VIEWS)/rsq_top.v $(TOP_VIEWS)/rsq_top_insertion_ps.txt &: $(TOP_RESULTS)/6_final.odb $(TOP_STAMPS)/views.md5
	$(call top_timing_view,slow) VIEW_CORNER=slow

$(TOP_VIEWS)/rsq_top_fast.lib: $(TOP_RESULTS)/6_final.odb $(TOP_STAMPS)/views.md5
	$(call top_timing_view,fast) VIEW_CORNER=fast

$(TOP_VIEWS)/rsq_top_typical.lib: $(TOP_RESULTS)/6_final.odb $(TOP_STAMPS)/views.md5
	$(call top_timing_view,typical) VIEW_CORNER=typical

$(TOP_VIEWS)/rsq_top_%.sdc: $(TOP_RESULTS)/6_final.odb $(TOP_STAMPS)/views.md5
	$(call top_view,sdc_$*) VIEW_MODE=$* VIEW_SDC=$(abspath flow/rsq_top/$*.sdc)

# Parasitics by corner. The kit has one set of extraction rules, so the
# three files hold the same extraction, under the names that a corner's
# timing run reads.
$(TOP_VIEWS)/rsq_top_slow.spef $(TOP_VIEWS)/rsq_top_typical.spef $(TOP_VIEWS)/rsq_top_fast.spef: $(TOP_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	cp $(TOP_SPEF) $@

$(TOP_VIEWS)/rsq_top.gds: $(TOP_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

TOP_HANDOFF := $(addprefix $(TOP_VIEWS)/,rsq_top.lef rsq_top_slow.lib rsq_top_typical.lib rsq_top_fast.lib rsq_top.v \
  rsq_top_slow.spef rsq_top_typical.spef rsq_top_fast.spef rsq_top.gds rsq_top_func.sdc rsq_top_shift.sdc rsq_top_insertion_ps.txt)

.PHONY: top-views
# The sign-off configuration reads the final database and GDS from
# $(TOP_FINAL) and the synthesised netlist, so the views bring them too
top-views: top-final $(TOP_EARLY_DB) $(TOP_HANDOFF)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: top-synth top-floorplan top-place top-early top-check top-floorplan-check
top-synth: $(TOP_EARLY_DB) $(TOP_STAGES)/1_scan.odb
top-floorplan: $(TOP_STAGES)/5_power.odb
top-place: $(TOP_STAGES)/7_place.odb $(TOP_BUILD)/rsq_top_placed.png

# signoff's constraint checks on the synthesized netlist
top-early: $(TOP_EARLY_DB)
	signoff run signoff/rsq_top.toml --early $(TOP_EARLY_DB) --out build/signoff/early-top

# The top against its floorplan: placed, or in CI at the floorplan with the grid
top-check: $(TOP_STAGES)/7_place.odb
	$(TOP_FLOW) run RUN_SCRIPT=scripts/check_top_floorplan.tcl RUN_LOG_NAME_STEM=check_top_floorplan \
	  CHECK_DATABASE=$<

top-floorplan-check: $(TOP_STAGES)/5_power.odb
	$(TOP_FLOW) run RUN_SCRIPT=scripts/check_top_floorplan.tcl RUN_LOG_NAME_STEM=check_top_floorplan \
	  CHECK_DATABASE=$<

# Clock arrival by tree segment at the tree stage, and the skew across both
# levels with the slice's own spread (runs 017 on)
$(TOP_BUILD)/reports/clock_segments.txt: $(TOP_RESULTS)/4_cts.odb $(SLICE_BUILD)/reports/clock_segments.txt scripts/clock_segments.tcl
	@mkdir -p $(@D)
	$(TOP_FLOW) run RUN_SCRIPT=scripts/clock_segments.tcl RUN_LOG_NAME_STEM=clock_segments \
	  SEGMENT_LEVEL=rsq_top SEGMENT_DB=$(abspath $<) SEGMENT_REPORT=$(abspath $@) \
	  SEGMENT_SLICE_REPORT=$(abspath $(SLICE_BUILD)/reports/clock_segments.txt)

.PHONY: clock-segments
clock-segments: $(TOP_BUILD)/reports/clock_segments.txt
