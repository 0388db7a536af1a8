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

.PHONY: latency latency-bad latency-final latency-final-bad fourstate fourstate-bad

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
# Latency per slice on the final netlists (Verilator, zero delay)
# ----------------------------------------------------------------------------

LATENCY_TOP_NETLIST   ?= build/rsq_top/views/rsq_top.v
LATENCY_SLICE_NETLIST ?= build/rsq_slice/views/rsq_slice.v
LATENCY_FINAL_DIR     ?= $(VERIF_DIR)/latency-final

# The kit's Verilog cell models cover only its RVT cells and give the flops
# as UDP tables, which Verilator does not read. The cells are therefore
# read from the kit's Liberty, in all three threshold flavours.
KIT_LIBERTY     := /opt/orfs/flow/platforms/asap7/lib/NLDM
LATENCY_LIBERTY := $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach flavor,LVT RVT SLVT, \
                     $(lastword $(sort $(wildcard $(KIT_LIBERTY)/asap7sc7p5t_$(group)_$(flavor)_TT_nldm_*.lib*)))))

# $(1) work folder, $(2) netlists. Liberty gives the clock gate as a
# statetable, which read_liberty leaves out, so every clock gate size takes
# the project's clock gate model. Taps, fill and decaps get empty modules.
define latency_cells
	@mkdir -p $(1)
	@printf 'read_liberty -ignore_miss_func %s\n' $(LATENCY_LIBERTY) > $(1)/cells.ys
	@printf 'write_verilog -noattr %s\n' $(1)/cells.v >> $(1)/cells.ys
	@yosys -q -s $(1)/cells.ys > $(1)/cells.log 2>&1 \
	  || { tail -n 5 $(1)/cells.log; echo "LATENCY FAIL the kit's cell models could not be read"; exit 1; }
	@sed -n 's/^ *\([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_[A-Z]*\) .*/\1/p' $(2) | sort -u > $(1)/cells_used.txt
	@sed -n 's/^ *module \([A-Za-z0-9_]*\).*/\1/p' $(1)/cells.v $(VERIF_MODELS) | sort -u > $(1)/cells_modelled.txt
	@: > $(1)/cells_extra.v; \
	  for cell in $$(comm -23 $(1)/cells_used.txt $(1)/cells_modelled.txt); do \
	    case $$cell in \
	      ICG*) printf 'module %s (input CLK, input ENA, input SE, output GCLK);\n' $$cell; \
	            printf '  ICGx1_ASAP7_75t_R u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n\n' ;; \
	      DECAP*|FILLER*|TAPCELL*) printf 'module %s;\nendmodule\n\n' $$cell ;; \
	      *) echo "LATENCY FAIL no model for cell $$cell" >&2; exit 1 ;; \
	    esac; \
	  done >> $(1)/cells_extra.v
endef

latency-final:
	@for netlist in $(LATENCY_SLICE_NETLIST) $(LATENCY_TOP_NETLIST); do \
	  test -f $$netlist || { echo "LATENCY FAIL no netlist $$netlist"; exit 1; }; \
	done
	$(call latency_cells,$(LATENCY_FINAL_DIR),$(LATENCY_SLICE_NETLIST) $(LATENCY_TOP_NETLIST))
	$(call latency_run,$(LATENCY_FINAL_DIR),-DLATENCY_NETLIST $(LATENCY_FINAL_DIR)/cells.v \
	  $(LATENCY_FINAL_DIR)/cells_extra.v $(LATENCY_SLICE_NETLIST) $(LATENCY_TOP_NETLIST),$(LATENCY_FINAL_DIR))

# Slice 3 with one more receive station, added to a copy of the top
# netlist; the check must fail
LATENCY_FINAL_BAD_DIR ?= $(VERIF_DIR)/latency-final-bad

latency-final-bad:
	@rm -rf $(LATENCY_FINAL_BAD_DIR)
	@mkdir -p $(LATENCY_FINAL_BAD_DIR)
	@python3 tests/cases/rsq_latency_netlist_station.py --top-netlist $(LATENCY_TOP_NETLIST) \
	  --slice-netlist $(LATENCY_SLICE_NETLIST) --instance u_slice3 --out $(LATENCY_FINAL_BAD_DIR)/rsq_top.v
	@$(MAKE) --no-print-directory latency-final LATENCY_TOP_NETLIST=$(LATENCY_FINAL_BAD_DIR)/rsq_top.v \
	  LATENCY_FINAL_DIR=$(LATENCY_FINAL_BAD_DIR) > $(LATENCY_FINAL_BAD_DIR)/check.log 2>&1; \
	  status=$$?; grep 'LATENCY FAIL\|LATENCY PASS' $(LATENCY_FINAL_BAD_DIR)/check.log; \
	  if [ $$status -ne 0 ] && grep -q 'LATENCY FAIL slice 3' $(LATENCY_FINAL_BAD_DIR)/check.log; then \
	    echo "latency-final-bad: the check failed on the bad input, as it must"; \
	  else \
	    echo "latency-final-bad: the check did not catch the bad input"; exit 1; \
	  fi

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
