# ============================================================================
# lockstep.mk: slice RTL against a reference commit in lockstep
# ============================================================================

LOCKSTEP_DIR     := build/lockstep
LOCKSTEP_THREADS ?= 2
LOCKSTEP_RTL_DIR ?= rtl

# The RTL before the pending record of the Haguenau-RSQ Specification,
# section 3.5
LOCKSTEP_REF ?= 492d8f1

LOCKSTEP = scripts/lockstep.sh --ref $(LOCKSTEP_REF) --threads $(LOCKSTEP_THREADS)

.PHONY: lockstep lockstep-bad

lockstep:
	$(LOCKSTEP) --rtl $(LOCKSTEP_RTL_DIR) --out $(LOCKSTEP_DIR)/rtl

# The release stage's timeout event inverted; the check must fail
LOCKSTEP_BAD_DIR := $(LOCKSTEP_DIR)/bad

lockstep-bad:
	@rm -rf $(LOCKSTEP_BAD_DIR)
	@mkdir -p $(LOCKSTEP_BAD_DIR)/rtl
	@cp $(LOCKSTEP_RTL_DIR)/*.sv $(LOCKSTEP_BAD_DIR)/rtl/
	@patch --quiet -p1 -d $(LOCKSTEP_BAD_DIR) < tests/cases/rsq_lockstep_event_fault.patch
	@$(LOCKSTEP) --rtl $(LOCKSTEP_BAD_DIR)/rtl --out $(LOCKSTEP_BAD_DIR)/work > $(LOCKSTEP_BAD_DIR)/check.log 2>&1; \
	  status=$$?; grep '^total: \|^  [a-z]*-init pass: \|^LOCKSTEP \(PASS\|FAIL\)' $(LOCKSTEP_BAD_DIR)/check.log; \
	  if [ $$status -ne 0 ] && grep -q '^total: .* [1-9][0-9]* mismatches$$' $(LOCKSTEP_BAD_DIR)/check.log; then \
	    echo "lockstep-bad: the check failed on the bad input, as it must"; \
	  else \
	    echo "lockstep-bad: the check did not catch the bad input"; exit 1; \
	  fi
