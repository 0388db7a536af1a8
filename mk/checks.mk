# ============================================================================
# checks.mk: own flat timing, clock tree and layout checks
# ============================================================================

FLOW_HOME  ?= /opt/orfs/flow
BUILD_ROOT ?= build

CHECKS_BUILD   ?= $(BUILD_ROOT)/checks
CHECKS_THREADS ?= 2

# Each sta session stops at this much memory, in place of starving the
# machine. Clock reconvergence pessimism removal keeps a tag per launching
# register, and CHECKS_CRPR=0 trades it for pessimistic hold slack.
CHECKS_MEMORY_GB ?= 20
CHECKS_CRPR      ?= 1

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Final databases and the sign-off runs of both levels
CHECKS_SLICE_ODB     ?= build/rsq_slice/results/6_final.odb
CHECKS_TOP_ODB       ?= build/rsq_top/results/6_final.odb
CHECKS_SLICE_SIGNOFF ?= build/signoff/rsq_slice
CHECKS_TOP_SIGNOFF   ?= build/signoff/rsq_top

CHECKS_SLICE_NETLIST ?= $(CHECKS_SLICE_SIGNOFF)/layout/final.v
CHECKS_TOP_NETLIST   ?= $(CHECKS_TOP_SIGNOFF)/layout/final.v

# Parasitics by corner, named as the sign-off runs name their corners
CHECKS_SLICE_SPEF_slow ?= $(CHECKS_SLICE_SIGNOFF)/parasitics/SS.spef
CHECKS_SLICE_SPEF_fast ?= $(CHECKS_SLICE_SIGNOFF)/parasitics/FF.spef
CHECKS_TOP_SPEF_slow   ?= $(CHECKS_TOP_SIGNOFF)/parasitics/SS.spef
CHECKS_TOP_SPEF_fast   ?= $(CHECKS_TOP_SIGNOFF)/parasitics/FF.spef

# Constraints by mode
CHECKS_SDC_func  ?= flow/rsq_top/func.sdc
CHECKS_SDC_shift ?= flow/rsq_top/shift.sdc

CHECKS_SLICES      ?= u_slice0 u_slice1 u_slice2 u_slice3
CHECKS_MODES       ?= func shift
CHECKS_CLOCK_MODES ?= $(CHECKS_MODES)
CHECKS_CORNERS     ?= slow fast

# Orientation of each copy (Integration Notes, section 2.1) and the slice's
# port budgets, for the per-copy tables of the flat timing check
CHECKS_SLICE_PLACES ?= u_slice0:R0 u_slice1:MY u_slice2:R0 u_slice3:MY
CHECKS_SLICE_CONFIG ?= signoff/rsq_slice.toml

# ----------------------------------------------------------------------------
# Libraries and limits from the flow's own settings
# ----------------------------------------------------------------------------

# One value of the slice's flow configuration, read by the flow's Makefile
checks_flow_value = $(shell $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/rsq_slice/config.mk WORK_HOME=$(abspath $(CHECKS_BUILD))/flow \
  print-$(1) | sed -n 's/^$(1): //p')

# The platform's slow and fast cell libraries at ASAP7_USE_VT = LVT RVT SLVT,
# and the kit's macro views, all read in place
CHECKS_PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECKS_MACRO_LIBS   ?= $(addprefix $(CHECKS_PLATFORM_DIR)/lib/NLDM/,fakeram7_64x256.lib fakeram7_256x32.lib fakeregfile_64x64.lib)
CHECKS_LIBERTY_slow ?= $(call checks_flow_value,WC_NLDM_LIB_FILES) $(CHECKS_MACRO_LIBS)
CHECKS_LIBERTY_fast ?= $(call checks_flow_value,BC_NLDM_LIB_FILES) $(CHECKS_MACRO_LIBS)

# Limits of the specification
CHECKS_MAX_INSERTION_PS   ?= 595
CHECKS_MAX_SKEW_PS        ?= 100
CHECKS_CLOCK_PORT         ?= clk
CHECKS_MAX_CHANNEL_UM     ?= 12
# The limit is on plain channels between partitions (Haguenau-RSQ
# Specification, section 4.2). The south channel and the west and east
# margins are held to it too. The 14 um north strip is no channel: it holds
# the plane port registers above the partitions (section 4.1).
CHECKS_CHANNEL_EDGES      ?= south west east
CHECKS_MAX_SLVT_PCT       ?= 32
CHECKS_UTILIZATION_TARGET ?= $(call checks_flow_value,SLICE_UTILIZATION)
CHECKS_UTILIZATION_BAND   ?= $(call checks_flow_value,SLICE_UTILIZATION_BAND)

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# A session passes only with exit code 0 and a report whose last line says
# PASS. A session that ends without its verdict gets a line that says so.
checks_verdict = status=$$?; \
  if [ $$status -eq 0 ] && tail -n 1 $(1).txt 2>/dev/null | grep -q ': PASS'; then \
    echo "PASS $(2)"; \
  else \
    tail -n 1 $(1).txt 2>/dev/null | grep -q -E ': (PASS|FAIL)|^CANNOT RUN' || \
      echo "CANNOT RUN: the session ended with exit $$status before its verdict, see $(1).log" >> $(1).txt; \
    echo "FAIL $(2) (exit $$status): $$(grep -m1 -E '^(MISS|CANNOT RUN)' $(1).txt)"; \
    exit 1; \
  fi

# A session starts only where the machine has its memory free, because the
# kernel would otherwise end the largest process, which may be another job
checks_memory = available=$$(awk '/^MemAvailable/ { print int($$2 / 1048576) }' /proc/meminfo); \
  if [ $$available -lt $(CHECKS_MEMORY_GB) ]; then \
    echo "CANNOT RUN: $$available GB of memory available, a session may take $(CHECKS_MEMORY_GB) GB" > $(1); \
    echo "FAIL $$(basename $(1) .txt): $$available GB of memory available, $(CHECKS_MEMORY_GB) GB needed"; \
    exit 1; \
  fi

# One sta session of script $(1) in mode $(2) at corner $(3)
checks_sta = ( rm -f $(CHECKS_BUILD)/$(1)/$(2)_$(3).txt; \
  $(call checks_memory,$(CHECKS_BUILD)/$(1)/$(2)_$(3).txt); \
  ulimit -v $$(($(CHECKS_MEMORY_GB) * 1024 * 1024)); \
  CHECK_CRPR=$(CHECKS_CRPR) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_REPORT=$(CHECKS_BUILD)/$(1)/$(2)_$(3).txt \
  CHECK_LIBERTY='$(CHECKS_LIBERTY_$(3))' CHECK_SDC='$(CHECKS_SDC_$(2))' \
  CHECK_TOP_NETLIST=$(CHECKS_TOP_NETLIST) CHECK_SLICE_NETLIST=$(CHECKS_SLICE_NETLIST) \
  CHECK_TOP_SPEF=$(CHECKS_TOP_SPEF_$(3)) CHECK_SLICE_SPEF=$(CHECKS_SLICE_SPEF_$(3)) \
  CHECK_SLICES='$(CHECKS_SLICES)' CHECK_CLOCK_PORT=$(CHECKS_CLOCK_PORT) \
  CHECK_MAX_INSERTION_PS=$(CHECKS_MAX_INSERTION_PS) CHECK_MAX_SKEW_PS=$(CHECKS_MAX_SKEW_PS) \
  sta -no_init -no_splash -threads $(CHECKS_THREADS) -exit scripts/$(1).tcl \
    > $(CHECKS_BUILD)/$(1)/$(2)_$(3).log 2>&1; \
  $(call checks_verdict,$(CHECKS_BUILD)/$(1)/$(2)_$(3),$(1) $(2) $(3)) )

# Every session of script $(1) over modes $(2) and corners $(3), one at a
# time, then their reports in one
define checks_sessions
	@mkdir -p $(CHECKS_BUILD)/$(1)
	@failed=0; \
	$(foreach mode,$(2),$(foreach corner,$(3),$(call checks_sta,$(1),$(mode),$(corner)) || failed=$$((failed + 1)); )) \
	{ $(foreach mode,$(2),$(foreach corner,$(3),\
	    echo "==== mode $(mode), corner $(corner) ===="; cat $(CHECKS_BUILD)/$(1)/$(mode)_$(corner).txt; echo;)) \
	  if [ $$failed -eq 0 ]; then echo "$(1): PASS"; \
	  else echo "$(1): FAIL, $$failed of $(words $(foreach mode,$(2),$(3))) sessions"; fi; \
	} > $(CHECKS_BUILD)/$(1).txt; \
	echo "$(1): report in $(CHECKS_BUILD)/$(1).txt"; \
	test $$failed -eq 0
endef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: checks check-flat-timing check-flat-timing-bad check-clock-tree check-layout-figures

# Every check runs, and the target fails after them if one failed
checks:
	@failed=0; \
	for target in check-layout-figures check-clock-tree check-flat-timing; do \
	  $(MAKE) --no-print-directory $$target || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

check-flat-timing: export CHECK_SLICE_PLACES = $(CHECKS_SLICE_PLACES)
check-flat-timing: export CHECK_SLICE_CONFIG = $(CHECKS_SLICE_CONFIG)
check-flat-timing:
	$(call checks_sessions,flat_timing,$(CHECKS_MODES),$(CHECKS_CORNERS))

# The plane receive paths of u_slice1 held to 100 ps, less than a flop's
# clock-to-output, in one session; the check must fail on that copy and group
CHECKS_FLAT_BAD_BUILD ?= $(CHECKS_BUILD)/flat-timing-bad

check-flat-timing-bad:
	@mkdir -p $(CHECKS_FLAT_BAD_BUILD)
	@$(MAKE) --no-print-directory check-flat-timing CHECKS_BUILD=$(CHECKS_FLAT_BAD_BUILD) \
	  CHECKS_MODES=func CHECKS_CORNERS=slow CHECKS_SDC_func=tests/cases/checks_flat_budget.sdc \
	  > $(CHECKS_FLAT_BAD_BUILD)/check.log 2>&1; \
	  status=$$?; grep -h '^MISS' $(CHECKS_FLAT_BAD_BUILD)/flat_timing/func_slow.txt; \
	  if [ $$status -ne 0 ] && grep -q '^MISS u_slice1 (MY) port group rx: setup' $(CHECKS_FLAT_BAD_BUILD)/flat_timing/func_slow.txt; then \
	    echo "check-flat-timing-bad: the check failed on the bad input, as it must"; \
	  else \
	    echo "check-flat-timing-bad: the check did not catch the bad input"; exit 1; \
	  fi

check-clock-tree:
	$(call checks_sessions,clock_tree_check,$(CHECKS_CLOCK_MODES),$(CHECKS_CORNERS))

check-layout-figures:
	@mkdir -p $(CHECKS_BUILD)
	@( rm -f $(CHECKS_BUILD)/layout_figures.txt; \
	  CHECK_REPORT=$(CHECKS_BUILD)/layout_figures.txt \
	  CHECK_SLICE_ODB=$(CHECKS_SLICE_ODB) CHECK_TOP_ODB=$(CHECKS_TOP_ODB) CHECK_SLICES='$(CHECKS_SLICES)' \
	  CHECK_UTILIZATION_TARGET='$(CHECKS_UTILIZATION_TARGET)' CHECK_UTILIZATION_BAND='$(CHECKS_UTILIZATION_BAND)' \
	  CHECK_MAX_CHANNEL_UM=$(CHECKS_MAX_CHANNEL_UM) CHECK_CHANNEL_EDGES='$(CHECKS_CHANNEL_EDGES)' \
	  CHECK_MAX_SLVT_PCT=$(CHECKS_MAX_SLVT_PCT) \
	  openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit scripts/layout_figures.tcl \
	    > $(CHECKS_BUILD)/layout_figures.log 2>&1; \
	  $(call checks_verdict,$(CHECKS_BUILD)/layout_figures,layout_figures) )
