# =============================================================================
# model.mk : Murphi protocol models checked by rumur
# =============================================================================

MODEL_SRC     := model/murphi
MODEL_DIR     ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CFLAGS  := -O2 -mcx16
MODELS        := dht_messages dht_pipeline dht_pipeline_deep

# The message model has no cycle in its state graph, so a stuck state is a
# deadlock. The pipeline model is clocked and checks progress by liveness.
MODEL_DEADLOCK_dht_messages      := stuck
MODEL_DEADLOCK_dht_pipeline      := off
MODEL_DEADLOCK_dht_pipeline_deep := off

# Ring head starvation needs deeper queues than the rest of the pipeline
# model, and at that size only its safety properties fit the time-out.
MODEL_DEEP := -e 's/^\(  RSP_DEPTH *: \)2;/\14;/' \
              -e 's/^\(  TX_DEPTH *: \)1;/\12;/' \
              -e '/^liveness/,$$d'

# Each fault switches one protocol rule or one drain off, and its model must
# then report an error.
MODEL_FAULTS := dht_messages:RULE_RING_SERIAL \
                dht_messages:LIMIT_COUNTS_NEW \
                dht_messages:POOL_EMPTY_ANSWER \
                dht_pipeline:RULE_SPACING \
                dht_pipeline:RULE_RESERVE \
                dht_pipeline:RULE_RING_RSP \
                dht_pipeline:RULE_SERIAL \
                dht_pipeline:RSP_DRAINS \
                dht_pipeline_deep:RULE_STARVE

.PHONY: model model-faults $(MODELS:%=model-%)

model: $(MODELS:%=model-%)

# -----------------------------------------------------------------------------
# Translate, compile, check
# -----------------------------------------------------------------------------
$(MODEL_DIR):
	mkdir -p $@

$(MODEL_DIR)/dht_pipeline_deep.m: $(MODEL_SRC)/dht_pipeline.m | $(MODEL_DIR)
	sed $(MODEL_DEEP) $< > $@
	grep -q "^  RSP_DEPTH *: 4;" $@ && grep -q "^  TX_DEPTH *: 2;" $@ || { rm -f $@; exit 1; }

$(MODEL_DIR)/%.c: $(MODEL_SRC)/%.m | $(MODEL_DIR)
	@command -v rumur > /dev/null || { echo "model: rumur is not installed" >&2; exit 1; }
	rumur --quiet --threads $(MODEL_THREADS) \
	  --deadlock-detection $(MODEL_DEADLOCK_$*) --output $@ $<

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	@command -v rumur > /dev/null || { echo "model: rumur is not installed" >&2; exit 1; }
	rumur --quiet --threads $(MODEL_THREADS) \
	  --deadlock-detection $(MODEL_DEADLOCK_$*) --output $@ $<

$(MODEL_DIR)/%.checker: $(MODEL_DIR)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODELS:%=model-%): model-%: $(MODEL_DIR)/%.checker
	@echo "model: checking $*"
	@status=0; \
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	grep -h "rules fired in" $(MODEL_DIR)/$*.log | tail -n 1; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $* timed out after $(MODEL_TIMEOUT) s" >&2; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	  grep -m 1 -A 2 "error trace" $(MODEL_DIR)/$*.log >&2; \
	  echo "model: $* failed, see $(MODEL_DIR)/$*.log" >&2; exit 1; \
	fi

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------
model-faults: $(MODEL_DIR)/dht_pipeline_deep.m
	@command -v rumur > /dev/null || { echo "model: rumur is not installed" >&2; exit 1; }
	@failed=0; \
	for fault in $(MODEL_FAULTS); do \
	  name=$${fault%%:*}; rule=$${fault##*:}; \
	  base=$(MODEL_DIR)/fault_$${name}_$$rule; \
	  source=$(MODEL_SRC)/$$name.m; [ -f $$source ] || source=$(MODEL_DIR)/$$name.m; \
	  sed "s/^\(  $$rule *: \)true;/\1false;/" $$source > $$base.m; \
	  grep -q "^  $$rule *: false;" $$base.m || { echo "model: $$rule not found in $$name" >&2; failed=1; continue; }; \
	  case $$name in \
	    dht_messages) deadlock=stuck ;; \
	    *)            deadlock=off ;; \
	  esac; \
	  rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection $$deadlock \
	    --output $$base.c $$base.m || { failed=1; continue; }; \
	  $(CC) $(MODEL_CFLAGS) -o $$base.checker $$base.c -lpthread || { failed=1; continue; }; \
	  status=0; timeout $(MODEL_TIMEOUT) $$base.checker > $$base.log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q "error(s) found" $$base.log; then \
	    echo "model: $$name without $$rule fails: $$(grep -m 1 -E 'failed|Invariant|deadlock|violated|read of undefined|out-of-range' $$base.log | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "model: $$name without $$rule was not caught" >&2; failed=1; \
	  fi; \
	done; \
	exit $$failed
