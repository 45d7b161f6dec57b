# Murphi models of the update credits, the crossbar refill and the bank pipeline, run outside CI

MODEL_WORK ?= $(CURDIR)/build/murphi
MODEL_THREADS = 2
MODELS = update_credit update_credit_drain xbar_refill bank_pipeline

.PHONY: model model-tools
.PRECIOUS: $(MODEL_WORK)/%.m

model-tools:
	command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)

$(MODEL_WORK)/%.m: model/murphi/%.m
	mkdir -p $(MODEL_WORK)
	cp $< $@

# Drain run of the credit model, with lane 1 idle so that it fits in the time.
# The grep fails the build if the source no longer has the constants.
$(MODEL_WORK)/update_credit_drain.m: model/murphi/update_credit.m
	mkdir -p $(MODEL_WORK)
	sed -e 's/^  LANE1_CHOICES: BANK_COUNT;/  LANE1_CHOICES: 0;/' \
	    -e 's/^  DRAIN_CHECK: 0;/  DRAIN_CHECK: 1;/' $< > $@
	grep -q '^  LANE1_CHOICES: 0;' $@ && grep -q '^  DRAIN_CHECK: 1;' $@

# Never -march=native: the verifiers must run on any machine of the project.
$(MODEL_WORK)/%: $(MODEL_WORK)/%.m | model-tools
	rumur --threads $(MODEL_THREADS) --colour off --output $@.c $<
	cc -std=c11 -O2 -mcx16 -o $@ $@.c -lpthread

# A model that needs more than five minutes has to be made smaller, so the
# time-out fails the target like any error.
model: $(addprefix $(MODEL_WORK)/,$(MODELS))
	@for name in $(MODELS); do \
	  echo "model $$name"; \
	  if timeout 300 $(MODEL_WORK)/$$name > $(MODEL_WORK)/$$name.log 2>&1; then \
	    grep -E 'cover|states, ' $(MODEL_WORK)/$$name.log; \
	  else \
	    tail -n 60 $(MODEL_WORK)/$$name.log; \
	    echo "model $$name failed, log in $(MODEL_WORK)/$$name.log"; \
	    exit 1; \
	  fi; \
	done
