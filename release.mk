# hand-off views and the full sign-off
VIEWS := $(BUILD)/views
CORNERS := slow typical fast
OWN_CHECKS := check-floorplan clock-check scan-check xcheck slvt-check utilization-check band-check

.PHONY: views signoff own-checks

views: $(foreach corner,$(CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) $(FINAL)/$(DESIGN).gds

# one session a corner, so that each view holds its own corner's delays
$(VIEWS)/$(DESIGN)_%.lib: $(FINAL)/$(DESIGN).def flow/views.tcl $(FLOW)
	mkdir -p $(@D)
	VIEW_CORNER=$* $(RUN_LAYOUT) flow/views.tcl > $(LOGS)/views_$*.log 2>&1 || { tail -20 $(LOGS)/views_$*.log; exit 1; }

own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "own check $$check FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# every level from a clean checkout to GDS, then the sign-off command and the project's own checks
signoff: views
	signoff run signoff/seosan_mtb.toml -j 8 --out build/signoff/seosan_mtb; status=$$?; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
