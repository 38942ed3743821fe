# ----------------------------------------------------------------------
# model.mk
# Murphi protocol models, run outside CI
# ----------------------------------------------------------------------

MODEL_DIR   := build/protocol
MODEL_LIMIT := 300

MESSAGE_SWITCHES  := SNOOP_RETURNS_PAGE SNOOP_WAITS_LOCAL FREE_AFTER_ALL_GO ONE_WRITE_BACK \
                     OWNED_MAP PRIVATE_TABLE PIN_UNTIL_ACK GO_ERROR_ABORTS FILL_ERROR_NO_ROW \
                     SLOT_WAITS_ALL RETURN_FILL_LIMIT FAILED_TABLE FLIP_DROP_FAILED
PIPELINE_SWITCHES := RESERVE_AT_L1 VICTIM_AT_WRITE RELEASE_TO_L4 RELEASE_OUTCOME \
                     L3_SEES_NEW_FLIP PIN_UNTIL_ACK UPDATE_SPACING MISS_PARKS FAILED_TABLE \
                     FULL_FALLBACK

# generate, compile and run one model: $(1) run name, $(2) source
define model_run
	rumur --threads 4 --pack-state off --colour off -o $(MODEL_DIR)/$(1).c $(2)
	cc -O2 -mcx16 -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	timeout $(MODEL_LIMIT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1; echo $$? > $(MODEL_DIR)/$(1).rc
endef

# a run passes with exit 0 and a clean summary
define model_pass
	@test "$$(cat $(MODEL_DIR)/$(1).rc)" = 0 && grep -q 'No error found' $(MODEL_DIR)/$(1).log \
	  || { echo "model $(1) failed (exit $$(cat $(MODEL_DIR)/$(1).rc), 124 is the time limit)"; \
	       tail -40 $(MODEL_DIR)/$(1).log; exit 1; }
	@grep 'states, ' $(MODEL_DIR)/$(1).log | sed 's/^[[:space:]]*/model $(1): /'
endef

.PHONY: model model-message model-pipeline model-switches

model: model-message model-pipeline model-switches

$(MODEL_DIR):
	mkdir -p $@

model-message: | $(MODEL_DIR)
	$(call model_run,message,protocol/message.m)
	$(call model_pass,message)

# the wide run trades the replay depth, the bias errors and the progress
# check for a real victim choice (two ways, three vectors)
model-pipeline: | $(MODEL_DIR)
	$(call model_run,pipeline,protocol/pipeline.m)
	$(call model_pass,pipeline)
	sed -e 's/^\(  DEPTH *:\) 3;/\1 2;/' -e 's/^\(  WAYS *:\) 1;/\1 2;/' \
	    -e 's/^\(  VECTORS *:\) 2;/\1 3;/' -e 's/^\(  PROGRESS *:\) true;/\1 false;/' \
	    -e 's/^\(  ERRORS *:\) true;/\1 false;/' protocol/pipeline.m > $(MODEL_DIR)/pipeline_wide.m
	test "$$(grep -c -e '^  DEPTH *: 2;' -e '^  WAYS *: 2;' -e '^  VECTORS *: 3;' \
	    -e '^  PROGRESS *: false;' -e '^  ERRORS *: false;' $(MODEL_DIR)/pipeline_wide.m)" = 5
	$(call model_run,pipeline_wide,$(MODEL_DIR)/pipeline_wide.m)
	$(call model_pass,pipeline_wide)

# Every switch set to false must give a counterexample within the limit,
# which shows that the check behind it can fail. The narrow run must
# deadlock (one way is fewer than the lines in L2 and L3).
model-switches: | $(MODEL_DIR)
	@set -e; \
	for run in $(MESSAGE_SWITCHES:%=message:%) $(PIPELINE_SWITCHES:%=pipeline:%); do \
	  model=$${run%%:*}; switch=$${run#*:}; name=$${model}_$$switch; \
	  sed "s/^\(  $$switch *:\) true;/\1 false;/" protocol/$$model.m > $(MODEL_DIR)/$$name.m; \
	  grep -q "^  $$switch *: false;" $(MODEL_DIR)/$$name.m \
	    || { echo "model $$model has no switch $$switch"; exit 1; }; \
	  rumur --threads 4 --pack-state off --colour off -o $(MODEL_DIR)/$$name.c $(MODEL_DIR)/$$name.m; \
	  cc -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread; \
	  rc=0; timeout $(MODEL_LIMIT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1 || rc=$$?; \
	  if [ $$rc = 1 ] && grep -q 'error(s) found' $(MODEL_DIR)/$$name.log; then \
	    echo "model $$name: counterexample: $$(grep -A2 'error trace for' $(MODEL_DIR)/$$name.log \
	      | sed -n '3s/^[[:space:]]*//p')"; \
	  else \
	    echo "model $$name: no counterexample (exit $$rc)"; exit 1; \
	  fi; \
	done
	sed 's/^\(  VECTORS *:\) 2;/\1 3;/' protocol/pipeline.m > $(MODEL_DIR)/pipeline_narrow.m
	grep -q '^  VECTORS *: 3;' $(MODEL_DIR)/pipeline_narrow.m
	$(call model_run,pipeline_narrow,$(MODEL_DIR)/pipeline_narrow.m)
	@grep -q 'deadlock' $(MODEL_DIR)/pipeline_narrow.log \
	  || { echo "model pipeline_narrow: no deadlock at one way"; exit 1; }
	@echo "model pipeline_narrow: counterexample: deadlock at one way and three vectors"
