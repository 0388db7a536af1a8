# ============================================================================
# cases.mk: directed cases of rsq_top
# ============================================================================

# The cases are runs of the top testbench (+test=cases, and parts of the
# runs that take them), one simulation each here, each with its own verdict
CASES_DIR     := build/cases
CASES_THREADS := 2
CASES_NAMES   := fire_before_drain second_mark old_cell_unsynchronised \
                 old_cell_unseen_plane resync_full_bank late_strands_slot \
                 marks_reordered fire_phase epoch_skipped parity_epoch \
                 third_run older_run_late older_after_reset far_behind \
                 gather_phase far_ahead_idle far_jump_behind context_reset \
                 newest_run_order plane_loss_skew runs_lost_on_planes \
                 skip_append jump_append reset_decision stale_head_fire \
                 duplicate_strands_slot tx_credit_write_start egress_stall_wait \
                 egress_slow_wait egress_stall_short wait_limit_full_banks \
                 merge_round_robin
CASES_RTL     := rtl/rsq_pkg.sv $(filter-out rtl/rsq_pkg.sv,$(wildcard rtl/*.sv))

.PHONY: cases cases-bad
cases:
	@mkdir -p $(CASES_DIR)
	@verilator --binary --timing -j $(CASES_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-TIMESCALEMOD --top-module rsq_tb $(CASES_RTL) models/*.v $(BENCH) \
	  -Mdir $(CASES_DIR)/obj -o rsq_tb \
	  > $(CASES_DIR)/build.log 2>&1 || { grep -m5 -A3 '%Error' $(CASES_DIR)/build.log; exit 1; }
	@failed=0; \
	for name in $(CASES_NAMES); do \
	  $(CASES_DIR)/obj/rsq_tb +test=cases +case=$$name +period_ns=1.25 > $(CASES_DIR)/$$name.log 2>&1; \
	  line=$$(grep -m1 -E '^CASE (PASS|FAIL) ' $(CASES_DIR)/$$name.log); \
	  if [ -n "$$line" ]; then echo "$$line"; else echo "CASE FAIL $$name: no verdict"; fi; \
	  if ! tail -n 5 $(CASES_DIR)/$$name.log | grep -q 'BENCH PASS'; then failed=$$((failed + 1)); fi; \
	done; \
	echo "cases: $$failed of $(words $(CASES_NAMES)) failed"; \
	test $$failed -eq 0

# The merge with its round robin moved in the cycles that decide no slot;
# the case merge_round_robin must fail on it
CASES_BAD_DIR := build/cases-bad

cases-bad:
	@rm -rf $(CASES_BAD_DIR)
	@mkdir -p $(CASES_BAD_DIR)/rtl
	@cp $(CASES_RTL) $(CASES_BAD_DIR)/rtl/
	@patch --quiet -p1 -d $(CASES_BAD_DIR) < tests/cases/rsq_merge_decide_inverted.patch
	@verilator --binary --timing -j $(CASES_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-TIMESCALEMOD --top-module rsq_tb $(addprefix $(CASES_BAD_DIR)/,$(CASES_RTL)) models/*.v $(BENCH) \
	  -Mdir $(CASES_BAD_DIR)/obj -o rsq_tb \
	  > $(CASES_BAD_DIR)/build.log 2>&1 || { grep -m5 -A3 '%Error' $(CASES_BAD_DIR)/build.log; exit 1; }
	@$(CASES_BAD_DIR)/obj/rsq_tb +test=cases +case=merge_round_robin +period_ns=1.25 > $(CASES_BAD_DIR)/run.log 2>&1; \
	  grep -m1 -E '^CASE (PASS|FAIL) ' $(CASES_BAD_DIR)/run.log; \
	  if grep -q '^CASE FAIL merge_round_robin' $(CASES_BAD_DIR)/run.log && tail -n 5 $(CASES_BAD_DIR)/run.log | grep -q 'BENCH FAIL'; then \
	    echo "cases-bad: merge_round_robin failed on the bad input, as it must"; \
	  else \
	    echo "cases-bad: merge_round_robin did not catch the bad input"; exit 1; \
	  fi
