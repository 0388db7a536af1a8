# ============================================================================
# slice.mk: reorder slice synthesis, floorplan, placement and views
# ============================================================================

FLOW_HOME     ?= /opt/orfs/flow
BUILD_ROOT    ?= build
SLICE_BUILD   := $(BUILD_ROOT)/rsq_slice
SLICE_ORFS    := $(abspath $(SLICE_BUILD)/orfs)
SLICE_CONFIG  := flow/rsq_slice/config.mk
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

SLICE_FLOW = TMPDIR=/tmp BUILD_ROOT=$(BUILD_ROOT) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_ORFS) NUM_CORES=4 \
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

$(eval $(call slice_stamp,synth,$(SLICE_RTL) $(SLICE_SDC) $(SLICE_CONFIG)))
$(eval $(call slice_stamp,1_scan,flow/rsq_slice/1_scan.tcl flow/common/session.tcl flow/common/scan.tcl))
$(eval $(call slice_stamp,2_floorplan,flow/rsq_slice/2_floorplan.tcl flow/common/session.tcl,outline $(SLICE_WIDTH) $(SLICE_HEIGHT)))
$(eval $(call slice_stamp,3_macros,flow/rsq_slice/3_macros.tcl flow/common/session.tcl))
$(eval $(call slice_stamp,4_pins,flow/rsq_slice/4_pins.tcl flow/common/session.tcl))
$(eval $(call slice_stamp,5_power,flow/rsq_slice/5_power.tcl flow/common/session.tcl flow/common/power.tcl))
$(eval $(call slice_stamp,6_global_place,flow/rsq_slice/6_global_place.tcl flow/common/session.tcl flow/common/place.tcl flow/common/power.tcl))
$(eval $(call slice_stamp,7_place,flow/rsq_slice/7_place.tcl flow/common/session.tcl flow/common/place.tcl flow/common/power.tcl))
$(eval $(call slice_stamp,views,flow/rsq_slice/views.tcl flow/common/session.tcl flow/common/views.tcl))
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
# Views for the top
# ----------------------------------------------------------------------------

# One corner a session: with both loaded, the fast view gets the slow
# clock-to-output.
$(SLICE_VIEWS)/rsq_slice.lef $(SLICE_VIEWS)/rsq_slice_slow.lib &: $(SLICE_STAGES)/7_place.odb $(SLICE_STAMPS)/views.md5 $(SLICE_STAMPS)/synth.md5
	$(call slice_run,flow/rsq_slice/views.tcl,_slow) VIEW_CORNER=slow

$(SLICE_VIEWS)/rsq_slice_fast.lib: $(SLICE_STAGES)/7_place.odb $(SLICE_STAMPS)/views.md5 $(SLICE_STAMPS)/synth.md5
	$(call slice_run,flow/rsq_slice/views.tcl,_fast) VIEW_CORNER=fast

$(SLICE_VIEWS)/rsq_slice_typical.lib: $(SLICE_STAGES)/7_place.odb $(SLICE_STAMPS)/views.md5 $(SLICE_STAMPS)/synth.md5
	$(call slice_run,flow/rsq_slice/views.tcl,_typical) VIEW_CORNER=typical

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: slice-synth slice-floorplan slice-place slice-views slice-gpl-ci slice-check
slice-synth: $(SLICE_SYNTH_NETLIST) $(SLICE_STAGES)/1_scan.odb
slice-floorplan: $(SLICE_STAGES)/5_power.odb
slice-place: $(SLICE_SYNTH_NETLIST) $(SLICE_STAGES)/7_place.odb $(SLICE_BUILD)/rsq_slice_placed.png
slice-views: $(SLICE_VIEWS)/rsq_slice.lef $(SLICE_VIEWS)/rsq_slice_slow.lib $(SLICE_VIEWS)/rsq_slice_fast.lib $(SLICE_VIEWS)/rsq_slice_typical.lib

# CI: through global placement, then the flow checks and the floorplan check
slice-gpl-ci: $(SLICE_SYNTH_NETLIST) $(SLICE_STAGES)/6_global_place.odb
	$(SLICE_FLOW) run RUN_SCRIPT=flow/common/gpl_checks.tcl RUN_LOG_NAME_STEM=gpl_checks \
	  CHECK_LEVEL=rsq_slice CHECK_STAGE=6_global_place
	$(SLICE_FLOW) run RUN_SCRIPT=scripts/check_slice_floorplan.tcl RUN_LOG_NAME_STEM=check_slice_floorplan \
	  CHECK_DATABASE=$(SLICE_STAGES)/6_global_place.odb

slice-check: $(SLICE_STAGES)/7_place.odb
	$(SLICE_FLOW) run RUN_SCRIPT=scripts/check_slice_floorplan.tcl RUN_LOG_NAME_STEM=check_slice_floorplan \
	  CHECK_DATABASE=$(SLICE_STAGES)/7_place.odb
