# ============================================================================
# slice.mk: reorder slice synthesis, floorplan, placement and views
# ============================================================================

FLOW_HOME     ?= /opt/orfs/flow
BUILD_ROOT    ?= build
SLICE_BUILD   := $(BUILD_ROOT)/rsq_slice
SLICE_ORFS    := $(abspath $(SLICE_BUILD)/orfs)
SLICE_CONFIG  := flow/rsq_slice/config.mk
SLICE_BACKEND := flow/rsq_slice/backend.mk
SLICE_RESULTS := $(SLICE_ORFS)/results/asap7/rsq_slice/base
SLICE_STAGES  := $(SLICE_BUILD)/stages
SLICE_STAMPS  := $(SLICE_BUILD)/stamps
SLICE_VIEWS   := $(SLICE_BUILD)/views

# Databases for signoff: the netlist and the globally placed slice
SLICE_SYNTH_NETLIST := $(SLICE_BUILD)/synth.v
SLICE_EARLY_DB      := $(SLICE_STAGES)/6_global_place.odb

# The platform sets DONT_USE_CELLS itself, so it goes on the command line.
# DFFHQx4 has no scan twin.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Wire RC: the stage scripts read SET_RC_TCL (flow/common/session.tcl), the
# flow's own tree and global route stages LAYER_PARASITICS_FILE. Without the
# second, those stages repaired on the platform's table, which reads the
# slice's worst tree-stage path 52 ps better than the correlated figures
# (run 030).
SLICE_FLOW = TMPDIR=/tmp BUILD_ROOT=$(BUILD_ROOT) $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(SLICE_BACKEND) WORK_HOME=$(SLICE_ORFS) NUM_CORES=$(FLOW_THREADS) \
  SET_RC_TCL=$(abspath flow/common/layer_rc.tcl) \
  LAYER_PARASITICS_FILE=$(abspath flow/common/layer_rc.tcl) \
  DONT_USE_CELLS='$(SLICE_DONT_USE)'

# One openroad session on a stage script, in the flow's environment
slice_run = $(SLICE_FLOW) run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(basename $(notdir $(1)))$(2)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A checkout gives every file a new date, so each stage depends on a stamp
# that holds the md5 sums of its inputs, and any settings given on make's
# command line, and is rewritten only when they change.
SLICE_RTL := rtl/rsq_pkg.sv $(sort $(wildcard rtl/rsq_slice*.sv)) rtl/rsq_bank.sv rtl/rsq_clock_gate.sv
SLICE_SDC := flow/rsq_slice/rsq_slice.sdc

define slice_stamp
$(SLICE_STAMPS)/$(1).md5: FORCE
	@mkdir -p $$(@D)
	@{ md5sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call slice_stamp,synth,$(SLICE_RTL) $(SLICE_SDC) $(SLICE_CONFIG) flow/common/synth_memories.tcl))
$(eval $(call slice_stamp,1_scan,flow/rsq_slice/1_scan.tcl flow/common/session.tcl flow/common/scan.tcl))
$(eval $(call slice_stamp,2_floorplan,flow/rsq_slice/2_floorplan.tcl flow/common/session.tcl,outline $(SLICE_WIDTH) $(SLICE_HEIGHT)))
$(eval $(call slice_stamp,3_macros,flow/rsq_slice/3_macros.tcl flow/common/session.tcl))
$(eval $(call slice_stamp,4_pins,flow/rsq_slice/4_pins.tcl flow/common/session.tcl))
$(eval $(call slice_stamp,5_power,flow/rsq_slice/5_power.tcl flow/common/session.tcl flow/common/power.tcl))
$(eval $(call slice_stamp,6_global_place,flow/common/layer_rc.tcl flow/rsq_slice/6_global_place.tcl flow/common/session.tcl flow/common/place.tcl flow/common/power.tcl))
$(eval $(call slice_stamp,7_place,flow/common/layer_rc.tcl flow/rsq_slice/7_place.tcl flow/common/session.tcl flow/common/place.tcl flow/common/power.tcl flow/common/scan.tcl flow/common/clock.tcl $(SLICE_BACKEND)))
$(eval $(call slice_stamp,views,flow/rsq_slice/views.tcl flow/common/session.tcl flow/common/views.tcl $(SLICE_SDC)))
$(eval $(call slice_stamp,picture,flow/common/picture.tcl flow/common/picture.py))

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The flow's own rules follow file dates, so its synthesis is cleared first
# whenever the sources' contents change.
$(SLICE_RESULTS)/1_synth.odb: $(SLICE_STAMPS)/synth.md5
	$(SLICE_FLOW) clean_synth
	$(SLICE_FLOW) synth

$(SLICE_SYNTH_NETLIST): $(SLICE_RESULTS)/1_synth.odb
	cp $(SLICE_RESULTS)/1_2_yosys.v $@

$(SLICE_STAGES)/1_scan.odb: $(SLICE_RESULTS)/1_synth.odb $(SLICE_STAMPS)/1_scan.md5
	$(call slice_run,flow/rsq_slice/1_scan.tcl)

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------

$(SLICE_STAGES)/2_floorplan.odb: $(SLICE_STAGES)/1_scan.odb $(SLICE_STAMPS)/2_floorplan.md5
	$(call slice_run,flow/rsq_slice/2_floorplan.tcl)

$(SLICE_STAGES)/3_macros.odb: $(SLICE_STAGES)/2_floorplan.odb $(SLICE_STAMPS)/3_macros.md5
	$(call slice_run,flow/rsq_slice/3_macros.tcl)

$(SLICE_STAGES)/4_pins.odb: $(SLICE_STAGES)/3_macros.odb $(SLICE_STAMPS)/4_pins.md5
	$(call slice_run,flow/rsq_slice/4_pins.tcl)

$(SLICE_STAGES)/5_power.odb: $(SLICE_STAGES)/4_pins.odb $(SLICE_STAMPS)/5_power.md5
	$(call slice_run,flow/rsq_slice/5_power.tcl)

$(SLICE_STAGES)/6_global_place.odb: $(SLICE_STAGES)/5_power.odb $(SLICE_STAMPS)/6_global_place.md5
	$(call slice_run,flow/rsq_slice/6_global_place.tcl)

$(SLICE_STAGES)/7_place.odb: $(SLICE_STAGES)/6_global_place.odb $(SLICE_STAMPS)/7_place.md5
	$(call slice_run,flow/rsq_slice/7_place.tcl)

$(SLICE_BUILD)/rsq_slice_placed.png: $(SLICE_STAGES)/7_place.odb $(SLICE_STAMPS)/picture.md5
	$(SLICE_FLOW) run RUN_SCRIPT=flow/common/picture.tcl RUN_LOG_NAME_STEM=picture \
	  PICTURE_LEVEL=rsq_slice PICTURE_STAGE=7_place

# ----------------------------------------------------------------------------
# Clock tree, routing, finishing and GDS
# ----------------------------------------------------------------------------

# The flow's own steps continue from the stitched, placed database. Each
# step runs only when its stamp or its input database changes.
SLICE_FINAL := $(SLICE_BUILD)/results

# Global route settings (below)
SLICE_GRT_SETTINGS := ENABLE_RESISTANCE_AWARE=1

$(eval $(call slice_stamp,cts,flow/common/layer_rc.tcl flow/common/clock.tcl flow/common/early_clock.tcl flow/common/trunk.tcl flow/common/place.tcl flow/common/scan.tcl flow/common/eco_hold.tcl flow/common/repair.tcl flow/common/cts_pre.tcl flow/common/cts_post.tcl $(SLICE_BACKEND) $(SLICE_SDC),layer parasitics flow/common/layer_rc.tcl))
$(eval $(call slice_stamp,route,flow/common/layer_rc.tcl flow/common/grt_pre.tcl flow/common/repair.tcl $(SLICE_BACKEND),layer parasitics flow/common/layer_rc.tcl $(SLICE_GRT_SETTINGS)))
$(eval $(call slice_stamp,finish,$(SLICE_BACKEND)))
$(eval $(call slice_stamp,extract,flow/common/9_extract.tcl flow/common/eco.tcl flow/common/session.tcl))
$(eval $(call slice_stamp,eco,flow/common/9_eco.tcl flow/common/eco.tcl flow/common/session.tcl flow/rsq_slice/eco.tcl $(SLICE_SDC)))
$(eval $(call slice_stamp,hold,flow/common/9_hold.tcl flow/common/eco.tcl flow/common/eco_hold.tcl flow/common/eco_skew.tcl flow/common/session.tcl flow/rsq_slice/hold.tcl $(SLICE_SDC)))
$(eval $(call slice_stamp,extract_2,flow/common/9_extract.tcl flow/common/eco.tcl flow/common/session.tcl,pass 2))
$(eval $(call slice_stamp,eco_2,flow/common/9_eco.tcl flow/common/eco.tcl flow/common/session.tcl flow/rsq_slice/eco.tcl $(SLICE_SDC),pass 2))
$(eval $(call slice_stamp,hold_2,flow/common/9_hold.tcl flow/common/eco.tcl flow/common/eco_hold.tcl flow/common/eco_skew.tcl flow/common/session.tcl flow/rsq_slice/hold.tcl $(SLICE_SDC),pass 2))
$(eval $(call slice_stamp,extract_3,flow/common/9_extract.tcl flow/common/eco.tcl flow/common/session.tcl,pass 3))
$(eval $(call slice_stamp,eco_3,flow/common/9_swap.tcl flow/common/eco.tcl flow/common/session.tcl flow/rsq_slice/eco.tcl $(SLICE_SDC),pass 3))

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_STAGES)/7_place.odb $(SLICE_STAMPS)/cts.md5
	cp $(SLICE_STAGES)/7_place.odb $(SLICE_RESULTS)/3_place.odb
	cp $(SLICE_SDC) $(SLICE_RESULTS)/3_place.sdc
	$(SLICE_FLOW) do-4_1_cts do-4_cts

# The global route capacity (flow/common/grt_pre.tcl) is given here rather
# than in the backend settings, which the placement stamps also read. Global
# route weighs each layer's resistance: on the slice's tree-stage database
# of run 030 it read setup at -6.1 ps (TNS -8.1 ps) against -26.5 ps (TNS
# -249.4 ps) without, and -7.3 ps with the placement estimate.
$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_RESULTS)/4_cts.odb $(SLICE_STAMPS)/route.md5
	$(SLICE_FLOW) do-5_1_grt PRE_GLOBAL_ROUTE_TCL=$(abspath flow/common/grt_pre.tcl) $(SLICE_GRT_SETTINGS)

$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/5_1_grt.odb
	$(ROUTE_LOCKED) $(SLICE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The scripted ECO round on the routed database (flow/common/9_eco.tcl),
# whose database the final report takes in place of the flow's fill stage
# (the kit has no metal fill). Its parasitics come from a session of their
# own, since extraction rewrites the wires of the database that it reads.
$(SLICE_STAGES)/9_extract.spef: $(SLICE_RESULTS)/5_route.odb $(SLICE_STAMPS)/extract.md5
	$(call slice_run,flow/common/9_extract.tcl)

$(SLICE_STAGES)/9_eco.odb: $(SLICE_RESULTS)/5_route.odb $(SLICE_STAGES)/9_extract.spef $(SLICE_STAMPS)/eco.md5
	$(ROUTE_LOCKED) $(call slice_run,flow/common/9_eco.tcl)

# Hold buffers where the flavour swaps fell short (flow/common/9_hold.tcl).
# A session whose detailed route stops on a pin without an access point
# lists that pin's net, and the next routes it again with every net listed
# before (six sessions at most: run 032's top stopped on a new pin in each of
# its first two sessions).
SLICE_HOLD_REROUTE := $(SLICE_STAGES)/9_hold_reroute.txt

$(SLICE_STAGES)/9_hold.odb: $(SLICE_STAGES)/9_eco.odb $(SLICE_STAMPS)/hold.md5
	rm -f $(SLICE_HOLD_REROUTE)
	$(ROUTE_LOCK_SHELL); \
	for attempt in 1 2 3 4 5 6; do \
	  $(call slice_run,flow/common/9_hold.tcl) HOLD_REROUTE_NETS=$(abspath $(SLICE_HOLD_REROUTE)) && exit 0; \
	  test -s $(SLICE_HOLD_REROUTE) || exit 1; \
	done; \
	exit 1

# A second pass of the three (ECO_PASS=2) on the first's result, from an
# extraction of the wires that the first drew (flow/rsq_slice/hold.tcl):
# the first pass's estimates leave out the wires of the clock pins that its
# useful skew moves
SLICE_HOLD_REROUTE_2 := $(SLICE_STAGES)/9_hold_2_reroute.txt

$(SLICE_STAGES)/9_extract_2.spef: $(SLICE_STAGES)/9_hold.odb $(SLICE_STAMPS)/extract_2.md5
	$(call slice_run,flow/common/9_extract.tcl,_2) ECO_PASS=2

$(SLICE_STAGES)/9_eco_2.odb: $(SLICE_STAGES)/9_hold.odb $(SLICE_STAGES)/9_extract_2.spef $(SLICE_STAMPS)/eco_2.md5
	$(ROUTE_LOCKED) $(call slice_run,flow/common/9_eco.tcl,_2) ECO_PASS=2

$(SLICE_STAGES)/9_hold_2.odb: $(SLICE_STAGES)/9_eco_2.odb $(SLICE_STAMPS)/hold_2.md5
	rm -f $(SLICE_HOLD_REROUTE_2)
	$(ROUTE_LOCK_SHELL); \
	for attempt in 1 2 3 4 5 6; do \
	  $(call slice_run,flow/common/9_hold.tcl,_2) ECO_PASS=2 HOLD_REROUTE_NETS=$(abspath $(SLICE_HOLD_REROUTE_2)) && exit 0; \
	  test -s $(SLICE_HOLD_REROUTE_2) || exit 1; \
	done; \
	exit 1

# A third pass of flavour swaps alone (ECO_PASS=3, flow/common/9_swap.tcl),
# from an extraction of the second pass's wires, whose hold and delay
# buffers the second pass's hold round estimated: the ECO round's swaps,
# then the launching registers of hold paths still under the margin. No
# cell moves, so no route runs again. The second pass of run 038 left one
# hold path at -0.1 ps at the fast corner in sign-off, from a configuration
# write register through one RVT NOR2 to a setting register.
$(SLICE_STAGES)/9_extract_3.spef: $(SLICE_STAGES)/9_hold_2.odb $(SLICE_STAMPS)/extract_3.md5
	$(call slice_run,flow/common/9_extract.tcl,_3) ECO_PASS=3

$(SLICE_STAGES)/9_eco_3.odb: $(SLICE_STAGES)/9_hold_2.odb $(SLICE_STAGES)/9_extract_3.spef $(SLICE_STAMPS)/eco_3.md5
	$(ROUTE_LOCKED) $(call slice_run,flow/common/9_swap.tcl,_3) ECO_PASS=3

$(SLICE_RESULTS)/6_final.odb: $(SLICE_STAGES)/9_eco_3.odb $(SLICE_STAMPS)/finish.md5
	cp $(SLICE_STAGES)/9_eco_3.odb $(SLICE_RESULTS)/6_1_fill.odb
	$(SLICE_FLOW) do-6_1_fill.sdc do-6_final.sdc do-6_report

$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/6_final.odb
	$(SLICE_FLOW) do-gds

# The sign-off configuration reads the final database and GDS here
$(SLICE_FINAL)/6_final.odb: $(SLICE_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	cp $< $@

$(SLICE_FINAL)/6_final.gds: $(SLICE_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# Pictures of the routed slice and of its routing congestion, from the flow's
# final report, scaled down for the run records
SLICE_REPORTS := $(SLICE_ORFS)/reports/asap7/rsq_slice/base

$(SLICE_BUILD)/rsq_slice_routed.png: $(SLICE_RESULTS)/6_final.odb
	convert $(SLICE_REPORTS)/final_routing.webp.png -resize 320x -colors 64 $@

$(SLICE_BUILD)/rsq_slice_congestion.png: $(SLICE_RESULTS)/6_final.odb
	convert $(SLICE_REPORTS)/final_congestion.webp.png -resize 320x -colors 64 $@

.PHONY: slice-pictures
slice-pictures: $(SLICE_BUILD)/rsq_slice_routed.png $(SLICE_BUILD)/rsq_slice_congestion.png

.PHONY: slice-cts slice-grt slice-route slice-eco slice-hold slice-hold-2 slice-eco-3 slice-final
slice-cts: $(SLICE_RESULTS)/4_cts.odb
slice-grt: $(SLICE_RESULTS)/5_1_grt.odb
slice-route: $(SLICE_RESULTS)/5_route.odb
slice-eco: $(SLICE_STAGES)/9_eco.odb
slice-hold: $(SLICE_STAGES)/9_hold.odb
slice-hold-2: $(SLICE_STAGES)/9_hold_2.odb
slice-eco-3: $(SLICE_STAGES)/9_eco_3.odb
slice-final: $(SLICE_FINAL)/6_final.odb $(SLICE_FINAL)/6_final.gds

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# One corner a session: with two loaded, the fast view gets the slow
# clock-to-output. The hand-off views come from the final layout and its
# extraction; the placed views, from estimates, serve the early checks.
SLICE_PLACED_VIEWS := $(SLICE_BUILD)/placed_views
SLICE_SPEF := $(SLICE_RESULTS)/6_final.spef

slice_view = $(call slice_run,flow/rsq_slice/views.tcl,_$(1)) VIEW_FOLDER=$(abspath $(SLICE_VIEWS)) \
  VIEW_DATABASE=$(abspath $(SLICE_RESULTS)/6_final.odb) VIEW_SPEF=$(abspath $(SLICE_SPEF))
slice_placed_view = $(call slice_run,flow/rsq_slice/views.tcl,_placed_$(1)) VIEW_FOLDER=$(abspath $(SLICE_PLACED_VIEWS)) \
  VIEW_DATABASE=$(abspath $(SLICE_STAGES)/7_place.odb) VIEW_CORNER=$(1) VIEW_CHECK_SLEWS=

$(SLICE_VIEWS)/rsq_slice.lef $(SLICE_VIEWS)/rsq_slice_slow.lib $(SLICE_VIEWS)/rsq_slice.v $(SLICE_VIEWS)/rsq_slice_insertion_ps.txt &: $(SLICE_RESULTS)/6_final.odb $(SLICE_STAMPS)/views.md5 $(SLICE_STAMPS)/synth.md5
	$(call slice_view,slow) VIEW_CORNER=slow

$(SLICE_VIEWS)/rsq_slice_fast.lib: $(SLICE_RESULTS)/6_final.odb $(SLICE_STAMPS)/views.md5 $(SLICE_STAMPS)/synth.md5
	$(call slice_view,fast) VIEW_CORNER=fast

$(SLICE_VIEWS)/rsq_slice_typical.lib: $(SLICE_RESULTS)/6_final.odb $(SLICE_STAMPS)/views.md5 $(SLICE_STAMPS)/synth.md5
	$(call slice_view,typical) VIEW_CORNER=typical

$(SLICE_VIEWS)/rsq_slice_%.sdc: $(SLICE_RESULTS)/6_final.odb $(SLICE_STAMPS)/views.md5 $(SLICE_STAMPS)/synth.md5
	$(call slice_view,sdc_$*) VIEW_MODE=$* VIEW_SDC=$(abspath $(SLICE_SDC))

# Parasitics by corner. The kit has one set of extraction rules, so the
# three files hold the same extraction, under the names that a corner's
# timing run reads.
$(SLICE_VIEWS)/rsq_slice_slow.spef $(SLICE_VIEWS)/rsq_slice_typical.spef $(SLICE_VIEWS)/rsq_slice_fast.spef: $(SLICE_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	cp $(SLICE_SPEF) $@

$(SLICE_VIEWS)/rsq_slice.gds: $(SLICE_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# Views of the slice with its clock tree, before routing, so that the top
# can start early. The insertion figures take the RC of the layers that
# carry the tree's upper levels (MIN_CLK_ROUTING_LAYER in
# flow/rsq_slice/backend.mk, up to the slice's top layer M6).
SLICE_CTS_VIEWS := $(SLICE_BUILD)/cts_views
SLICE_CLOCK_RC_LAYERS := M5 M6
slice_cts_view = $(call slice_run,flow/rsq_slice/views.tcl,_cts_$(1)) VIEW_FOLDER=$(abspath $(SLICE_CTS_VIEWS)) \
  VIEW_DATABASE=$(abspath $(SLICE_RESULTS)/4_cts.odb) VIEW_CORNER=$(1) VIEW_TREE=1 \
  VIEW_CLOCK_RC_LAYERS='$(SLICE_CLOCK_RC_LAYERS)'

$(SLICE_CTS_VIEWS)/rsq_slice.lef $(SLICE_CTS_VIEWS)/rsq_slice_slow.lib $(SLICE_CTS_VIEWS)/rsq_slice_insertion_ps.txt &: $(SLICE_RESULTS)/4_cts.odb $(SLICE_STAMPS)/views.md5
	$(call slice_cts_view,slow)

$(SLICE_CTS_VIEWS)/rsq_slice_%.lib: $(SLICE_RESULTS)/4_cts.odb $(SLICE_STAMPS)/views.md5
	$(call slice_cts_view,$*)

$(SLICE_PLACED_VIEWS)/rsq_slice.lef $(SLICE_PLACED_VIEWS)/rsq_slice_slow.lib &: $(SLICE_STAGES)/7_place.odb $(SLICE_STAMPS)/views.md5 $(SLICE_STAMPS)/synth.md5
	$(call slice_placed_view,slow)

$(SLICE_PLACED_VIEWS)/rsq_slice_%.lib: $(SLICE_STAGES)/7_place.odb $(SLICE_STAMPS)/views.md5 $(SLICE_STAMPS)/synth.md5
	$(call slice_placed_view,$*)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: slice-synth slice-floorplan slice-place slice-views slice-placed-views slice-cts-views slice-gpl-ci slice-check
slice-synth: $(SLICE_SYNTH_NETLIST) $(SLICE_STAGES)/1_scan.odb
slice-floorplan: $(SLICE_STAGES)/5_power.odb
slice-place: $(SLICE_SYNTH_NETLIST) $(SLICE_STAGES)/7_place.odb $(SLICE_BUILD)/rsq_slice_placed.png
SLICE_HANDOFF := $(addprefix $(SLICE_VIEWS)/,rsq_slice.lef rsq_slice_slow.lib rsq_slice_typical.lib rsq_slice_fast.lib \
  rsq_slice.v rsq_slice_slow.spef rsq_slice_typical.spef rsq_slice_fast.spef rsq_slice.gds rsq_slice_func.sdc rsq_slice_shift.sdc rsq_slice_insertion_ps.txt)
# The sign-off configuration reads the final database and GDS from
# $(SLICE_FINAL) and the synthesised netlist, so the views bring them too
slice-views: slice-final $(SLICE_SYNTH_NETLIST) $(SLICE_HANDOFF)
slice-placed-views: $(addprefix $(SLICE_PLACED_VIEWS)/,rsq_slice.lef rsq_slice_slow.lib rsq_slice_fast.lib rsq_slice_typical.lib)
slice-cts-views: $(addprefix $(SLICE_CTS_VIEWS)/,rsq_slice.lef rsq_slice_slow.lib rsq_slice_fast.lib rsq_slice_typical.lib)

# CI: through global placement, then the flow checks and the floorplan check
slice-gpl-ci: $(SLICE_SYNTH_NETLIST) $(SLICE_STAGES)/6_global_place.odb
	$(SLICE_FLOW) run RUN_SCRIPT=flow/common/gpl_checks.tcl RUN_LOG_NAME_STEM=gpl_checks \
	  CHECK_LEVEL=rsq_slice CHECK_STAGE=6_global_place
	$(SLICE_FLOW) run RUN_SCRIPT=scripts/check_slice_floorplan.tcl RUN_LOG_NAME_STEM=check_slice_floorplan \
	  CHECK_DATABASE=$(SLICE_STAGES)/6_global_place.odb

slice-check: $(SLICE_STAGES)/7_place.odb
	$(SLICE_FLOW) run RUN_SCRIPT=scripts/check_slice_floorplan.tcl RUN_LOG_NAME_STEM=check_slice_floorplan \
	  CHECK_DATABASE=$(SLICE_STAGES)/7_place.odb

# The floorplan check with a band that the placement misses and no open
# item listed: the check must fail
.PHONY: slice-check-bad
slice-check-bad: $(SLICE_STAGES)/6_global_place.odb
	@$(SLICE_FLOW) run RUN_SCRIPT=scripts/check_slice_floorplan.tcl RUN_LOG_NAME_STEM=check_slice_floorplan_bad \
	  CHECK_DATABASE=$(SLICE_STAGES)/6_global_place.odb CHECK_PENDING=$(abspath tests/cases/floorplan_empty_pending) \
	  SLICE_UTILIZATION_BAND='10 20' > $(SLICE_BUILD)/check_slice_floorplan_bad.log 2>&1; \
	  status=$$?; grep 'utilization\|SLICE FLOORPLAN' $(SLICE_BUILD)/check_slice_floorplan_bad.log; \
	  if [ $$status -ne 0 ] && grep -q 'FAIL utilization' $(SLICE_BUILD)/check_slice_floorplan_bad.log; then \
	    echo "slice-check-bad: the check failed on the bad input, as it must"; \
	  else \
	    echo "slice-check-bad: the check did not catch the bad input"; exit 1; \
	  fi

# Clock arrival by tree segment at the tree stage (runs 017 on)
$(SLICE_BUILD)/reports/clock_segments.txt: $(SLICE_RESULTS)/4_cts.odb scripts/clock_segments.tcl
	@mkdir -p $(@D)
	$(SLICE_FLOW) run RUN_SCRIPT=scripts/clock_segments.tcl RUN_LOG_NAME_STEM=clock_segments \
	  SEGMENT_LEVEL=rsq_slice SEGMENT_DB=$(abspath $<) SEGMENT_REPORT=$(abspath $@)
