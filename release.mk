# hand-off views and the full sign-off
VIEWS := $(BUILD)/views
CORNERS := slow typical fast
VIEW_MODES := func shift
OWN_CHECKS := check-floorplan clock-check scan-check xcheck slvt-check utilization-check band-check views-check

.PHONY: views views-check test-views-check signoff own-checks worst-paths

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

# every level from a clean checkout to GDS, then the sign-off command, the project's own checks and the worst
# paths of the sign-off timing; SIGNOFF_OPTIONS=--record renews runs/signoff.csv from the run
SIGNOFF_OPTIONS :=
SIGNOFF_OUT := build/signoff/seosan_mtb

signoff: views
	signoff run signoff/seosan_mtb.toml -j 8 $(SIGNOFF_OPTIONS) --out $(SIGNOFF_OUT); status=$$?; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory worst-paths || status=1; \
	exit $$status

# five worst setup paths at SS in each mode and five worst hold paths at FF, by class, and the hold buffers
worst-paths:
	mkdir -p $(REPORTS)
	SIGNOFF_TIMING=$(SIGNOFF_OUT)/timing FINAL_DEF=$(FINAL)/$(DESIGN).def PATHS_REPORT=$(REPORTS)/worst_paths.txt \
	  nice openroad -no_init -no_splash -exit scripts/worst_paths.tcl > $(LOGS)/worst_paths.log 2>&1 || { tail -5 $(LOGS)/worst_paths.log; exit 1; }
	cat $(REPORTS)/worst_paths.txt
