# ============================================================================
# Makefile: Haguenau-RSQ builds, checks and hand-off views
# ============================================================================

SHELL   := /bin/bash
THREADS ?= 4
export TMPDIR := /tmp

.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

# Sources

RTL   := $(shell sed -n 's/^ *"\(rtl\/[^"]*\.sv\)",\?$$/\1/p' design.json)
BENCH := tb/rsq_ref.sv tb/rsq_tb.sv

include $(wildcard mk/*.mk)

.PHONY: help ci ci-flow function function-top function-slice early early-top early-slice floorplan-check

help:
	@echo "ci                landing checks (the README's test command)"
	@echo "function          signoff function checks of both levels (lock, design, bench, mutants)"
	@echo "model             Murphi models (outside CI)"
	@echo "slice-synth slice-floorplan slice-place slice-views"
	@echo "top-synth top-floorplan top-place"
	@echo "early             signoff --early on both levels"
	@echo "cases             directed resynchronisation cases (outside CI; listed misses)"

# Function checks

FUNCTION_CHECKS ?= lock,design,bench,mutants

function: function-top function-slice

function-top:
	signoff run signoff/rsq_top.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out build/signoff/function-top

function-slice:
	signoff run signoff/rsq_slice.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out build/signoff/function-slice

# Early constraint checks

early: early-slice early-top

early-slice: slice-gpl-ci
	signoff run signoff/rsq_slice.toml -j $(THREADS) --early $(SLICE_EARLY_DB) --out build/signoff/early-slice

early-top: top-synth slice-views
	signoff run signoff/rsq_top.toml -j $(THREADS) --early $(TOP_EARLY_DB) --out build/signoff/early-top

# Landing checks

floorplan-check: slice-gpl-ci top-floorplan-check

# The function checks and the flow run side by side: 4 cores each
ci:
	$(MAKE) --no-print-directory -j 3 function-top function-slice ci-flow

ci-flow: early floorplan-check
