# hand-off views and the full sign-off
# VIEWS_LAYOUT may name another folder with a final database, whose views are then built and checked there.
VIEWS_LAYOUT = $(OWN_LAYOUT)
VIEWS = $(VIEWS_LAYOUT)/views
VIEWS_LOGS = $(VIEWS_LAYOUT)/logs
CORNERS := slow typical fast
VIEW_MODES := func shift
OWN_CHECKS = check-floorplan clock-check scan-check xcheck slvt-check utilization-check band-check views-check \
  $(if $(OWN_FLOW),,lef-compare) $(if $(filter $(SPARE_LEVELS),$(LEVEL)),spare-check lef-compare) \
  $(if $(filter $(ECO_SPARE_LEVELS),$(LEVEL)),map-check)

.PHONY: views views-check test-views-check lef-compare test-lef-compare signoff own-checks worst-paths

TIMING_VIEWS = $(foreach corner,$(CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef)
LAYOUT_VIEWS = $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_power.v \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)
VIEWS_OWN_FLOW = $(filter $(BUILD),$(VIEWS_LAYOUT))
VIEW_INPUTS = $(if $(VIEWS_OWN_FLOW),$(FINAL)/$(DESIGN).def,$(VIEWS_LAYOUT)/views_database.inputs) flow/views.tcl $(FLOW) $(LAYOUT_HOOKS)
VIEW_GDS = $(if $(VIEWS_OWN_FLOW),$(FINAL)/$(DESIGN).gds,$(VIEWS_LAYOUT)/views_gds.inputs)

views: $(TIMING_VIEWS) $(LAYOUT_VIEWS) $(VIEW_GDS)

# one session a corner, so that each view holds its own corner's delays
$(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/$(DESIGN)_%.spef: $(VIEW_INPUTS)
	mkdir -p $(@D) $(VIEWS_LOGS)
	BUILD_DIR=$(VIEWS_LAYOUT) VIEW_CORNER=$* $(RUN_LAYOUT) flow/views.tcl > $(VIEWS_LOGS)/views_$*.log 2>&1 || { tail -20 $(VIEWS_LOGS)/views_$*.log; exit 1; }

$(LAYOUT_VIEWS) &: $(VIEW_INPUTS)
	mkdir -p $(VIEWS) $(VIEWS_LOGS)
	BUILD_DIR=$(VIEWS_LAYOUT) $(RUN_LAYOUT) flow/views.tcl > $(VIEWS_LOGS)/views_layout.log 2>&1 || { tail -20 $(VIEWS_LOGS)/views_layout.log; exit 1; }

# the database and the GDS of another folder, hashed so that no rule of the flow that made them is started
$(eval $(call layout_stamp,$(VIEWS_LAYOUT)/views_database.inputs,$(VIEWS_LAYOUT)/final/$(DESIGN).odb))
$(eval $(call layout_stamp,$(VIEWS_LAYOUT)/views_gds.inputs,$(VIEWS_LAYOUT)/final/$(DESIGN).gds))

# each view read back by the tool that will use it, and the Liberty's port figures against static timing of the
# routed netlist at the slow and the fast corner
VIEWS_CHECK_DIR = $(VIEWS_LAYOUT)/views_check
VIEWS_CHECK = VIEWS_DIR=$(VIEWS) CHECK_WORK=$(1) CHECK_COMMAND="$(RUN_OPEN_CHECK)" $(RUN_OPEN_CHECK) scripts/views_check.tcl

views-check: $(TIMING_VIEWS) $(LAYOUT_VIEWS) scripts/views_check.tcl
	mkdir -p $(VIEWS_CHECK_DIR)
	$(call VIEWS_CHECK,$(VIEWS_CHECK_DIR)/run) > $(VIEWS_CHECK_DIR)/check.log 2>&1; status=$$?; cat $(VIEWS_CHECK_DIR)/check.log; exit $$status

test-views-check: $(TIMING_VIEWS) $(LAYOUT_VIEWS) scripts/views_check.tcl
	$(call run_cases,views_check,$(call VIEWS_CHECK,$(VIEWS_CHECK_DIR)/cases/$$name))

# the abstract of another database against the flow's own, for a change that must keep the block's outline,
# pins and blockages; a level with spares against the level that it replaces at the same pins, ECO 2 against
# release 2.3
LEF_REFERENCE = $(if $(filter seosan_mtb_eco3,$(LEVEL)),build/seosan_mtb_eco2,$(if $(filter seosan_mtb_eco2,$(LEVEL)),build/seosan_mtb_spares,$(if $(filter $(SPARE_LEVELS),$(LEVEL)),build/seosan_mtb_fast,$(BUILD))))/views/$(DESIGN).lef
LEF_COMPARE = LEF_REFERENCE=$(LEF_REFERENCE) LEF_CHANGED=$(VIEWS)/$(DESIGN).lef tclsh scripts/lef_compare.tcl

lef-compare: $(VIEWS)/$(DESIGN).lef scripts/lef_compare.tcl
	mkdir -p $(CHECKS)
	$(LEF_COMPARE) > $(CHECKS)/lef_compare.log 2>&1; status=$$?; cat $(CHECKS)/lef_compare.log; exit $$status

test-lef-compare: $(VIEWS)/$(DESIGN).lef scripts/lef_compare.tcl
	$(call run_cases,lef_compare,$(LEF_COMPARE))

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
SIGNOFF_OUT := build/signoff/$(LEVEL)

# further targets that a later include adds, such as the checks of an ECO's database
SIGNOFF_CHECKS :=

# The later levels' targets run in two lanes side by side once release 1.0 is signed off, each lane in its order,
# since release 2.3 reads release 2.2's synthesis, final layout and abstract, and release 2.4 release 2.3's final
# layout, spare map and abstract. Each target writes its own log, and
# the logs follow in the order of SIGNOFF_CHECKS once both lanes have ended.
SIGNOFF_LANES := eco1-signoff,three-units-signoff,low-power-signoff fast-signoff,spares-signoff,eco2-signoff,eco3-signoff
SIGNOFF_LOGS := build/signoff/levels

signoff: views
	signoff run signoff/$(LEVEL).toml -j 8 $(SIGNOFF_OPTIONS) --out $(SIGNOFF_OUT); status=$$?; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory worst-paths || status=1; \
	if [ -n "$(SIGNOFF_CHECKS)" ]; then \
	  missing="$(filter-out $(subst $(comma), ,$(SIGNOFF_LANES)),$(SIGNOFF_CHECKS))"; \
	  [ -z "$$missing" ] || { echo "signoff: targets in no lane: $$missing"; exit 1; }; \
	  rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); \
	  lane() { for target in $$(echo $$1 | tr , " "); do \
	    if $(MAKE) --no-print-directory $$target > $(SIGNOFF_LOGS)/$$target.log 2>&1; then verdict=passed; else verdict=FAILED; fi; \
	    echo $$verdict > $(SIGNOFF_LOGS)/$$target.verdict; echo "signoff: $$target $$verdict"; \
	  done; }; \
	  pids=; for targets in $(SIGNOFF_LANES); do lane $$targets & pids="$$pids $$!"; done; \
	  for pid in $$pids; do wait $$pid; done; \
	  for target in $(SIGNOFF_CHECKS); do \
	    echo "==== $$target"; cat $(SIGNOFF_LOGS)/$$target.log; \
	    grep -q "^passed" $(SIGNOFF_LOGS)/$$target.verdict 2>/dev/null || { status=1; echo "signoff: $$target FAILED"; }; \
	  done; \
	fi; \
	exit $$status

# five worst setup paths at SS in each mode and five worst hold paths at FF, by class, and the hold buffers
worst-paths:
	mkdir -p $(REPORTS)
	SIGNOFF_TIMING=$(SIGNOFF_OUT)/timing FINAL_DB=$(FINAL)/$(DESIGN).odb PATHS_REPORT=$(REPORTS)/worst_paths.txt \
	  $(RUN_CHECK) scripts/worst_paths.tcl > $(LOGS)/worst_paths.log 2>&1 || { tail -5 $(LOGS)/worst_paths.log; exit 1; }
	cat $(REPORTS)/worst_paths.txt
