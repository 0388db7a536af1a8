# ============================================================================
# lockstep.mk: slice RTL against a reference commit in lockstep
# ============================================================================

LOCKSTEP_DIR     ?= build/lockstep
LOCKSTEP_THREADS ?= 2
LOCKSTEP_RTL_DIR ?= rtl

# The RTL before the pending record of the Haguenau-RSQ Specification,
# section 3.5
LOCKSTEP_REF ?= 492d8f1

# The rules of sections 3.6 (check mark of a popped queue) and 3.8
# (WAIT_LIMIT on the slice's held time) in the reference's own timing. The
# reference prints how often each rule acts.
LOCKSTEP_REF_PATCH ?= tests/cases/rsq_lockstep_reference_rules.patch
LOCKSTEP_DEFINES   ?= LOCKSTEP_RULE_COUNT

# Commit of the benches, models and run lists; empty for the reference's
LOCKSTEP_BENCH ?=

LOCKSTEP = scripts/lockstep.sh --ref $(LOCKSTEP_REF) --threads $(LOCKSTEP_THREADS) \
  $(if $(LOCKSTEP_REF_PATCH),--ref-patch $(LOCKSTEP_REF_PATCH)) \
  $(if $(LOCKSTEP_BENCH),--bench $(LOCKSTEP_BENCH)) \
  $(foreach name,$(LOCKSTEP_DEFINES),--define $(name))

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
