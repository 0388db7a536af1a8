# ============================================================================
# verif.mk: latency per slice and four-state reset checks
# ============================================================================

VERIF_DIR     := build/verif
VERIF_THREADS := 2
VERIF_MODELS  := $(sort $(wildcard models/*.v))

# Latency bound of the Haguenau-RSQ Specification, section 3.2 and 3.5
LATENCY_LIMIT := 6

# Modules that Icarus can only elaborate with their loops unrolled
FOURSTATE_UNROLL := rsq_crossbar.sv rsq_merge.sv

.PHONY: latency latency-bad fourstate fourstate-bad

# ----------------------------------------------------------------------------
# Latency per slice (Verilator, probes into the four slices)
# ----------------------------------------------------------------------------

# $(1) work folder, $(2) RTL files, $(3) report folder
define latency_run
	@mkdir -p $(1)
	@verilator --binary --timing -j $(VERIF_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-TIMESCALEMOD --top-module rsq_latency_tb $(2) $(VERIF_MODELS) tb/rsq_latency_tb.sv \
	  -Mdir $(1)/obj -o rsq_latency_tb > $(1)/build.log 2>&1 \
	  || { grep -m5 -A3 '%Error' $(1)/build.log; echo "LATENCY FAIL the simulation did not build"; exit 1; }
	@$(1)/obj/rsq_latency_tb > $(1)/run.log 2>&1; \
	  python3 scripts/latency_report.py $(1)/run.log --out $(3) --limit $(LATENCY_LIMIT)
endef

latency:
	$(call latency_run,$(VERIF_DIR)/latency,$(RTL),$(VERIF_DIR))

# Slice 3 with one more receive station; the check must fail
LATENCY_BAD_DIR := $(VERIF_DIR)/latency-bad

latency-bad:
	@rm -rf $(LATENCY_BAD_DIR)
	@mkdir -p $(LATENCY_BAD_DIR)/rtl
	@cp $(RTL) $(LATENCY_BAD_DIR)/rtl/
	@patch --quiet -p1 -d $(LATENCY_BAD_DIR) < tests/cases/rsq_latency_extra_station.patch
	@$(MAKE) --no-print-directory latency-bad-run > $(LATENCY_BAD_DIR)/check.log 2>&1; \
	  status=$$?; grep 'LATENCY FAIL\|LATENCY PASS' $(LATENCY_BAD_DIR)/check.log; \
	  if [ $$status -ne 0 ] && grep -q 'LATENCY FAIL slice 3' $(LATENCY_BAD_DIR)/check.log; then \
	    echo "latency-bad: the check failed on the bad input, as it must"; \
	  else \
	    echo "latency-bad: the check did not catch the bad input"; exit 1; \
	  fi

.PHONY: latency-bad-run
latency-bad-run:
	$(call latency_run,$(LATENCY_BAD_DIR),$(addprefix $(LATENCY_BAD_DIR)/,$(RTL)),$(LATENCY_BAD_DIR))

# ----------------------------------------------------------------------------
# Four-state reset check (Icarus, every register and SRAM word starts unknown)
# ----------------------------------------------------------------------------

# $(1) work folder, $(2) RTL files, $(3) report folder
define fourstate_run
	@mkdir -p $(1)/unrolled
	@python3 scripts/icarus_unroll.py --package rtl/rsq_pkg.sv --out $(1)/unrolled \
	  $(filter $(addprefix %/,$(FOURSTATE_UNROLL)),$(2)) > $(1)/unroll.log
	@iverilog -g2012 -o $(1)/rsq_fourstate_tb.vvp -s rsq_fourstate_tb \
	  $(filter-out $(addprefix %/,$(FOURSTATE_UNROLL)),$(2)) \
	  $(addprefix $(1)/unrolled/,$(FOURSTATE_UNROLL)) $(VERIF_MODELS) tb/rsq_fourstate_tb.sv \
	  > $(1)/build.log 2>&1 \
	  || { grep -v sorry $(1)/build.log | head -20; echo "FOURSTATE FAIL the simulation did not build"; exit 1; }
	@vvp -n $(1)/rsq_fourstate_tb.vvp > $(1)/run.log 2>&1; \
	  grep '^FOURSTATE' $(1)/run.log | tee $(3)/fourstate.txt; \
	  test "$$(grep '^FOURSTATE \(PASS\|FAIL\)' $(1)/run.log | tail -n 1)" = "FOURSTATE PASS"
endef

fourstate:
	$(call fourstate_run,$(VERIF_DIR)/fourstate,$(RTL),$(VERIF_DIR))

# A receive credit count that lost its reset; the check must fail
FOURSTATE_BAD_DIR := $(VERIF_DIR)/fourstate-bad

fourstate-bad:
	@rm -rf $(FOURSTATE_BAD_DIR)
	@mkdir -p $(FOURSTATE_BAD_DIR)/rtl
	@cp $(RTL) $(FOURSTATE_BAD_DIR)/rtl/
	@patch --quiet -p1 -d $(FOURSTATE_BAD_DIR) < tests/cases/rsq_fourstate_lost_reset.patch
	@$(MAKE) --no-print-directory fourstate-bad-run > $(FOURSTATE_BAD_DIR)/check.log 2>&1; \
	  status=$$?; grep '^FOURSTATE FAIL' $(FOURSTATE_BAD_DIR)/check.log | head -n 4; \
	  grep '^FOURSTATE FAIL [0-9]* errors' $(FOURSTATE_BAD_DIR)/check.log; \
	  if [ $$status -ne 0 ] && grep -q 'FOURSTATE FAIL rx[0-3]_credit' $(FOURSTATE_BAD_DIR)/check.log; then \
	    echo "fourstate-bad: the check failed on the bad input, as it must"; \
	  else \
	    echo "fourstate-bad: the check did not catch the bad input"; exit 1; \
	  fi

.PHONY: fourstate-bad-run
fourstate-bad-run:
	$(call fourstate_run,$(FOURSTATE_BAD_DIR),$(addprefix $(FOURSTATE_BAD_DIR)/,$(RTL)),$(FOURSTATE_BAD_DIR))
