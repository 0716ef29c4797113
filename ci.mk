# continuous integration: model, function checks, flow through global placement, early sign-off
CI_OUT := build/signoff
comma := ,
CI_STEPS := ci-model ci-function ci-flow ci-early

.PHONY: ci $(CI_STEPS)

# The steps run in five lanes side by side, each lane in its order, since release 1.0's early sign-off and the
# unit-count cases of release 2.0 read the placement that ci-flow builds, and release 2.3 reads the synthesis
# that ci-fast builds. The steps of releases 2.4 and 2.5 need no layout and have a lane each. Each step writes its
# own log, and the logs follow in step order once every lane has ended.
CI_LANES := ci-model,ci-flow,ci-early,ci-three-units ci-function,ci-eco1,ci-low-power ci-fast,ci-spares ci-eco2 ci-eco3
CI_LOGS := build/ci

ci:
	@missing="$(filter-out $(subst $(comma), ,$(CI_LANES)),$(CI_STEPS))"; \
	[ -z "$$missing" ] || { echo "ci: steps in no lane: $$missing"; exit 1; }
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); \
	lane() { for step in $$(echo $$1 | tr , " "); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(CI_LOGS)/$$step.log 2>&1; then verdict=passed; else verdict=FAILED; fi; \
	  echo "$$verdict $$(($$(date +%s) - start))" > $(CI_LOGS)/$$step.verdict; \
	  echo "ci: $$step $$verdict after $$(($$(date +%s) - start)) s"; \
	done; }; \
	pids=; for steps in $(CI_LANES); do lane $$steps & pids="$$pids $$!"; done; \
	for pid in $$pids; do wait $$pid; done; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "==== $$step"; cat $(CI_LOGS)/$$step.log; \
	  if grep -q "^passed" $(CI_LOGS)/$$step.verdict 2>/dev/null; then passed=$$((passed + 1)); \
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
