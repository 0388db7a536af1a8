# ============================================================================
# Makefile: Haguenau-RSQ builds, checks and hand-off views
# ============================================================================

SHELL   := /bin/bash
THREADS ?= 4
# Layout flows: pinned, since a flow repeats exactly only at one thread count
FLOW_THREADS ?= 8
export TMPDIR := /tmp
# Python with KLayout's module, for the GDS step of the top
PYTHON_EXE ?= python3

.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

# Sources

RTL   := $(shell sed -n 's/^ *"\(rtl\/[^"]*\.sv\)",\?$$/\1/p' design.json)
BENCH := tb/rsq_ref.sv tb/rsq_tb.sv

# One detailed route at a time, since a route, an ECO or a hold stage of
# either level takes about 25 GB: those stages hold this lock
ROUTE_LOCK       = $(abspath $(BUILD_ROOT))/route.lock
ROUTE_LOCKED     = flock $(ROUTE_LOCK) env
ROUTE_LOCK_SHELL = exec 9>$(ROUTE_LOCK) && flock 9 || exit 1

include $(wildcard mk/*.mk)

.PHONY: help ci ci-flow function function-top function-slice early early-top early-slice floorplan-check

help:
	@echo "ci                landing checks (the README's test command)"
	@echo "function          signoff function checks of both levels (lock, design, bench, coverage, mutants)"
	@echo "model             Murphi models (outside CI)"
	@echo "slice-synth slice-floorplan slice-place slice-views"
	@echo "top-synth top-floorplan top-place"
	@echo "early             signoff --early on both levels"
	@echo "layout            both levels to GDS (slice, its views, then the top)"
	@echo "views             hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC)"
	@echo "signoff           whole sign-off runs and release bars of both levels, and the own checks"
	@echo "release           the same as signoff (release 1.0 is one clean make signoff)"
	@echo "cases             directed cases of the top bench, one simulation each (outside CI; listed misses)"
	@echo "cases-bad         the case merge_round_robin on a merge that moves its round robin undecided (must fail)"
	@echo "clock-segments    clock arrival by tree segment at the tree stage, both levels"
	@echo "latency           latency per slice on the RTL; latency-final on the final netlists of the views"
	@echo "lockstep          slice RTL against LOCKSTEP_REF cycle for cycle (outside CI); lockstep-bad"

# Function checks

FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

function: function-top function-slice

function-top:
	signoff run signoff/rsq_top.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out build/signoff/function-top

function-slice:
	signoff run signoff/rsq_slice.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out build/signoff/function-slice

# Early constraint checks

early: early-slice early-top

early-slice: slice-gpl-ci
	signoff run signoff/rsq_slice.toml -j $(THREADS) --early $(SLICE_EARLY_DB) --out build/signoff/early-slice

# The top's early run takes whichever slice views the top was synthesised
# with: the placed ones in CI, the final ones otherwise
early-top: top-synth $(TOP_SLICE_VIEWS)/rsq_slice_typical.lib
	signoff run signoff/rsq_top.toml -j $(THREADS) --early $(TOP_EARLY_DB) -D slice_views=$(TOP_SLICE_VIEWS) \
	  --out build/signoff/early-top

# Landing checks

floorplan-check: slice-gpl-ci top-floorplan-check

# The function checks and the flow run side by side: 4 cores each
ci:
	$(MAKE) --no-print-directory -j 3 function-top function-slice ci-flow TOP_SLICE_VIEWS=build/rsq_slice/placed_views \
	  FLOW_THREADS=4

ci-flow: early floorplan-check

# ----------------------------------------------------------------------------
# Layout, hand-off views and sign-off
# ----------------------------------------------------------------------------

.PHONY: layout views signoff signoff-slice signoff-top own-checks own-checks-final release release-slice release-top

# Both levels to GDS. The top is built on the slice's clock-tree views, so
# the two levels' flows run side by side from there, each stage with
# FLOW_THREADS threads, and one detailed route at a time (ROUTE_LOCK).
layout:
	$(MAKE) --no-print-directory -j 2 slice-final top-final

# GDS, LEF, Liberty, netlist, SPEF and SDC of both levels
views:
	$(MAKE) --no-print-directory -j 2 slice-views top-views

# Whole sign-off runs, the release bars and the project's own checks, as
# one make with these steps:
#   signoff-slice  as soon as the slice's views are built, beside the top's
#                  layout;
#   release-slice  the slice's release bars, after its sign-off;
#   signoff-top    after the slice's sign-off, whose report the top's levels
#                  check reads, and the top's views;
#   release-top    the top's release bars, after its sign-off;
#   own-checks     after the top's sign-off, whose netlist and extraction
#                  the clock tree and flat timing checks read.
# A release run compares its figures with runs/signoff.csv, which the level's
# sign-off run records just before. Release runs write under build/release,
# apart from the sign-off reports that the top's levels check reads. Within
# make signoff a failed step leaves a mark and the steps after it still run;
# the target fails at the end if any step failed.
SIGNOFF_FLAGS ?= --record
# The top's sign-off, beside the slice's release bars at most
SIGNOFF_TOP_THREADS ?= 8
SIGNOFF_FAILED := $(abspath $(BUILD_ROOT))/signoff.failed
signoff_step = $(if $(SIGNOFF_KEEP_GOING),{ $(1) || { mkdir -p $(dir $(SIGNOFF_FAILED)); echo '$@' >> $(SIGNOFF_FAILED); }; },$(1))

signoff:
	@rm -f $(SIGNOFF_FAILED)
	@rc=0; \
	$(MAKE) --no-print-directory -j 4 -k SIGNOFF_KEEP_GOING=1 release-slice release-top own-checks-final || rc=1; \
	if [ -s $(SIGNOFF_FAILED) ]; then echo "make signoff: failed steps: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; rc=1; fi; \
	exit $$rc

signoff-slice: slice-views
	$(call signoff_step,signoff run signoff/rsq_slice.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/rsq_slice)

signoff-top: signoff-slice top-views
	$(call signoff_step,signoff run signoff/rsq_top.toml -j $(SIGNOFF_TOP_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/rsq_top)

# The release bars on both levels, where nothing may be open
release-slice: signoff-slice
	$(call signoff_step,signoff run signoff/rsq_slice.toml -j $(THREADS) --release --out build/release/rsq_slice)

release-top: signoff-top
	$(call signoff_step,signoff run signoff/rsq_top.toml -j $(THREADS) --release --out build/release/rsq_top)

own-checks-final: signoff-top
	$(call signoff_step,$(MAKE) --no-print-directory -j 3 -k own-checks)

# Release 1.0 is the whole sign-off with its release bars
release: signoff

# The project's own checks on the frozen RTL and the final layout
OWN_CHECKS ?= latency latency-final fourstate scan-flush checks

own-checks: $(OWN_CHECKS)
