# =============================================================================
# model.mk : generate, compile and run the Murphi link models
# =============================================================================

MODEL_SRC     := model/murphi
MODEL_BUILD   := build/model
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
MODEL_CFLAGS  := -O2 -mcx16
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --deadlock-detection stuck --colour off

MODEL_RUNS    := messages_errors messages_reset pipeline

# -----------------------------------------------------------------------------
# Model sources of each run
# -----------------------------------------------------------------------------

$(MODEL_BUILD)/messages_errors.m: $(MODEL_SRC)/link_messages.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

# One bad packet and one receive reset. Both runs stay under the budget,
# while two bad packets with the reset do not.
$(MODEL_BUILD)/messages_reset.m: $(MODEL_SRC)/link_messages.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^\(  ERROR_BUDGET  :\) 2;/\1 1;/' \
	    -e 's/^\(  RESET_BUDGET  :\) 0;/\1 1;/' $< > $@
	grep -q '^  RESET_BUDGET  : 1;' $@

$(MODEL_BUILD)/pipeline.m: $(MODEL_SRC)/link_pipeline.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

# -----------------------------------------------------------------------------
# Generate, compile, run
# -----------------------------------------------------------------------------

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# The runs go one after another, to keep within MODEL_THREADS. A timeout, a
# crash or a log without "No error found" fails the target.
.PHONY: model
model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.verifier)
	for run in $(MODEL_RUNS); do \
	  log=$(MODEL_BUILD)/$$run.log; \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$run.verifier > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    tail -n 60 $$log; \
	    echo "model $$run: FAILED (exit $$status)"; \
	    exit 1; \
	  fi; \
	  echo "model $$run: passed, $$(grep -h 'states,' $$log | sed 's/^[[:space:]]*//')"; \
	done
