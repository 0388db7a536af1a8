# ============================================================================
# model.mk: Murphi models of the resequencer, checked with rumur
# ============================================================================

MODEL_DIR     := build/model
MODEL_NAMES   := rsq_messages rsq_release
MODEL_THREADS := 2
MODEL_SECONDS := 300

# sed expression applied to each model before it is checked, for example
# MODEL_SET='s/^  MUTATE: *0;/  MUTATE: 1;/' to check that a wrong rule is caught
MODEL_SET     :=

.PHONY: model
model:
	@mkdir -p $(MODEL_DIR)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  sed -e '$(if $(MODEL_SET),$(MODEL_SET),p;d)' model/$$name.m > $(MODEL_DIR)/$$name.m; \
	  rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection off \
	    --output $(MODEL_DIR)/$$name.c $(MODEL_DIR)/$$name.m || exit 1; \
	  gcc -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread || exit 1; \
	  timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
	    echo "model $$name: pass, $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_DIR)/$$name.log)"; \
	  elif [ $$code -eq 124 ]; then \
	    echo "model $$name: FAIL, over $(MODEL_SECONDS) s"; status=1; \
	  else \
	    echo "model $$name: FAIL, see $(MODEL_DIR)/$$name.log"; \
	    grep -m1 -A2 'error trace\|violated' $(MODEL_DIR)/$$name.log; status=1; \
	  fi; \
	done; \
	exit $$status
