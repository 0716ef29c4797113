# hand-off views and the full sign-off
VIEWS := $(BUILD)/views
CORNERS := slow typical fast
VIEW_MODES := func shift
OWN_CHECKS := check-floorplan clock-check scan-check xcheck slvt-check utilization-check band-check

.PHONY: views views-check test-views-check signoff own-checks

TIMING_VIEWS := $(foreach corner,$(CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef)
LAYOUT_VIEWS := $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_power.v \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)
VIEW_INPUTS := $(FINAL)/$(DESIGN).def flow/views.tcl $(FLOW) $(LAYOUT_HOOKS)

views: $(TIMING_VIEWS) $(LAYOUT_VIEWS) $(FINAL)/$(DESIGN).gds

# one session a corner, so that each view holds its own corner's delays
$(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/$(DESIGN)_%.spef: $(VIEW_INPUTS)
	mkdir -p $(@D) $(LOGS)
	VIEW_CORNER=$* $(RUN_LAYOUT) flow/views.tcl > $(LOGS)/views_$*.log 2>&1 || { tail -20 $(LOGS)/views_$*.log; exit 1; }

$(LAYOUT_VIEWS) &: $(VIEW_INPUTS)
	mkdir -p $(VIEWS) $(LOGS)
	$(RUN_LAYOUT) flow/views.tcl > $(LOGS)/views_layout.log 2>&1 || { tail -20 $(LOGS)/views_layout.log; exit 1; }

# each view read back by the tool that will use it, and the Liberty's port figures against static timing of the
# routed netlist at the slow and the fast corner
VIEWS_CHECK_DIR = $(BUILD)/views_check
VIEWS_CHECK = VIEWS_DIR=$(VIEWS) CHECK_WORK=$(1) nice openroad -no_init -no_splash -exit scripts/views_check.tcl

views-check: $(TIMING_VIEWS) $(LAYOUT_VIEWS) scripts/views_check.tcl
	mkdir -p $(VIEWS_CHECK_DIR)
	$(call VIEWS_CHECK,$(VIEWS_CHECK_DIR)/run) > $(VIEWS_CHECK_DIR)/check.log 2>&1; status=$$?; cat $(VIEWS_CHECK_DIR)/check.log; exit $$status

test-views-check: $(TIMING_VIEWS) $(LAYOUT_VIEWS) scripts/views_check.tcl
	$(call run_cases,views_check,$(call VIEWS_CHECK,$(VIEWS_CHECK_DIR)/cases/$$name))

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
