# =============================================================================
# ci.mk : the checks that run at every landing
# =============================================================================

CI_OUT := $(BUILD)/ci

# Steps, run in this order by 'make ci'
CI_STEPS := engine-function bank-function bank-placement engine-synthesis engine-early own-checks

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

# Every step runs even after a failure, and the last line counts them.
ci:
	@mkdir -p $(CI_OUT); passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory ci-$$step > $(CI_OUT)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "PASS  $$step"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$step"; tail -n 40 $(CI_OUT)/$$step.log; \
	  fi; \
	  grep -E '^(PASS|FAIL|ERROR|SIGNOFF)|note: survivor' $(CI_OUT)/$$step.log || true; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Testbench, coverage and mutants at both levels
ci-engine-function:
	signoff run signoff/dht_engine.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/engine_function

ci-bank-function:
	signoff run signoff/dht_bank.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/bank_function

# The partition through placement, its floorplan and scan check, and
# its constraints on the placed database
ci-bank-placement: bank-ci

# The top synthesized against the partition abstract, and its constraints.
# CI takes the abstract from the placed partition: the routed one takes
# hours, and a CI run that waited for it ran past its time limit.
CI_VIEWS := BANK_ABSTRACT_STAGE=place ABSTRACT_SOURCE=3_place

ci-engine-synthesis:
	$(MAKE) --no-print-directory engine-synth $(CI_VIEWS)

ci-engine-early: ci-engine-synthesis
	signoff run signoff/dht_engine.toml --early $(ENGINE_RESULTS)/1_2_yosys.v --out $(CI_OUT)/engine_early

# Four-state reset and scan shift through the partition's chains, each with
# its bad case, the bad cases of flat timing and cell shares, and the
# mutant proofs
ci-own-checks: bank-place
	$(MAKE) --no-print-directory proofs
	$(MAKE) --no-print-directory four-state four-state-fails
	$(MAKE) --no-print-directory scan-shift-bank scan-shift-fails
	$(MAKE) --no-print-directory own-checks-fail
