# continuous integration: model, function checks, flow through global placement, early sign-off
CI_OUT := build/signoff
CI_STEPS := ci-model ci-function ci-flow ci-early

.PHONY: ci $(CI_STEPS)

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	python3 model/test_model.py
	python3 model/make_cases.py --check

ci-function:
	signoff run signoff/seosan_mtb.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_OUT)/ci-function

ci-flow:
	$(MAKE) --no-print-directory flow-ci

ci-early: $(BUILD)/5_global_place.def
	signoff run signoff/$(LEVEL).toml --early $(BUILD)/5_global_place.def -j 8 --out $(CI_OUT)/$(if $(filter $(DESIGN),$(LEVEL)),ci-early,ci-early-$(LEVEL))
