include tools/simulation.mk

.PHONY: checks test-checks scan-check test-scan-check xcheck test-xcheck slvt-check test-slvt-check \
  utilization-check test-utilization-check band-check test-band-check
.DELETE_ON_ERROR:

CHECKS := build/checks
CHECK_LAYOUT = nice openroad -no_init -no_splash -threads 2 -exit

# the final views once the routed design exists, else the placed ones
CHECK_VIEWS = $(if $(wildcard $(BUILD)/final/$(DESIGN).def),$(BUILD)/final/$(DESIGN),$(BUILD)/6_detail_place)
CHECK_NETLIST = $(CHECK_VIEWS).v
CHECK_DEF = $(CHECK_VIEWS).def

checks: scan-check xcheck slvt-check utilization-check band-check

test-checks: test-scan-check test-xcheck test-slvt-check test-utilization-check test-band-check

# a step that ends its check early shows its failure and the summary
STEP_FAILED = { grep "^FAIL" $(1) || tail -5 $(1); echo "0 passed, 1 failed"; exit 1; }

# Each case under tests/cases/CHECK is a Tcl edit of the check's input whose first line names the item that must
# fail. The case passes when the check fails on that item.
define run_cases
	@for case in tests/cases/$(1)/*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  log=$(CHECKS)/$(1)/cases/$$name.log; \
	  mkdir -p $$(dirname $$log); \
	  expected=$$(sed -n '1s/^# fails: //p' $$case); \
	  if CHECK_MUTATION=$$case $(2) > $$log 2>&1; then echo "not detected: $$case"; exit 1; fi; \
	  grep -F -q -- "FAIL $$expected " $$log || { echo "failed otherwise than on $$expected: $$case"; exit 1; }; \
	  echo "detected: $$case ($$(grep -F -m1 -- "FAIL $$expected " $$log | tr -s ' '))"; \
	done
endef

# scan shift through every chain of the netlist, against the chain order of the stitched layout
SCAN_NETLIST = $(CHECK_NETLIST)
SCAN_STITCHED = $(BUILD)/5_global_place.def
SCAN_RECORD = $(CHECKS)/scan/$(notdir $(basename $(SCAN_STITCHED)))_chains.txt
SCAN_MODELS = $(CHECKS)/scan/$(notdir $(basename $(SCAN_NETLIST)))_cells.v
MACRO_MODELS := sim/fakeram_256x128.sv sim/fakeram7_64x256.sv sim/fakeram7_256x32.sv
SCAN_CHECK = SCAN_NETLIST=$(SCAN_NETLIST) CHAIN_RECORD=$(SCAN_RECORD) CELL_MODELS=$(SCAN_MODELS) \
  MACRO_MODELS="$(MACRO_MODELS)" SCAN_WORK=$(1) SIMULATION="$(call SIMULATE,$(1)/files.f,scan_check_tb,1)" \
  tclsh scripts/scan_check.tcl

$(SCAN_RECORD): $(wildcard $(SCAN_STITCHED)) scripts/scan_record.tcl flow/settings.tcl
	mkdir -p $(@D)
	STITCHED_DEF=$(SCAN_STITCHED) CHAIN_RECORD=$@ $(CHECK_LAYOUT) scripts/scan_record.tcl > $(@:.txt=.log) 2>&1 || $(call STEP_FAILED,$(@:.txt=.log))

$(SCAN_MODELS): $(wildcard $(SCAN_NETLIST)) scripts/cell_models.tcl flow/settings.tcl
	mkdir -p $(@D)
	tclsh scripts/cell_models.tcl $(SCAN_NETLIST) $@ > $(@:.v=.log) 2>&1 || $(call STEP_FAILED,$(@:.v=.log))

scan-check: $(SCAN_RECORD) $(SCAN_MODELS) scripts/scan_check.tcl
	$(call SCAN_CHECK,$(CHECKS)/scan/run) > $(CHECKS)/scan/check.log 2>&1; status=$$?; cat $(CHECKS)/scan/check.log; exit $$status

test-scan-check: $(SCAN_RECORD) $(SCAN_MODELS) scripts/scan_check.tcl
	$(call run_cases,scan_check,$(call SCAN_CHECK,$(CHECKS)/scan_check/cases/$$name))

# four-state simulation of the RTL from unknown: no control output unknown once both resets have acted
RTL_SOURCES = $(or $(RTL),rtl/mtb_pkg.sv $(filter-out rtl/mtb_pkg.sv,$(sort $(wildcard rtl/*.sv))))
XCHECK_BENCH := scripts/xcheck_gate_monitor.sv scripts/xcheck_tb.sv
XCHECK = XCHECK_SOURCES="$(RTL_SOURCES) $(sort $(wildcard sim/*.sv))" XCHECK_BENCH="$(XCHECK_BENCH)" \
  XCHECK_TOP_FILE=rtl/$(DESIGN).sv XCHECK_WORK=$(1) SIMULATION="$(call SIMULATE,$(1)/files.f,xcheck_tb,1)" \
  tclsh scripts/xcheck.tcl

xcheck: scripts/xcheck.tcl $(XCHECK_BENCH)
	mkdir -p $(CHECKS)
	$(call XCHECK,$(CHECKS)/xcheck/run) > $(CHECKS)/xcheck.log 2>&1; status=$$?; cat $(CHECKS)/xcheck.log; exit $$status

test-xcheck: scripts/xcheck.tcl $(XCHECK_BENCH)
	$(call run_cases,xcheck,$(call XCHECK,$(CHECKS)/xcheck/cases/$$name))

# share of SLVT among the standard cells, at most the specification's 28%
SLVT_NETLIST = $(CHECK_NETLIST)
SLVT_LIMIT := 28
SLVT_CHECK = SLVT_NETLIST=$(SLVT_NETLIST) SLVT_LIMIT=$(SLVT_LIMIT) tclsh scripts/slvt_share.tcl

slvt-check: scripts/slvt_share.tcl
	mkdir -p $(CHECKS)
	$(SLVT_CHECK) > $(CHECKS)/slvt.log 2>&1; status=$$?; cat $(CHECKS)/slvt.log; exit $$status

test-slvt-check: scripts/slvt_share.tcl
	$(call run_cases,slvt_check,$(SLVT_CHECK))

# utilization at the floorplan against the starting figure, then at every later stage that has been built
UTILIZATION_FLOORPLAN = $(BUILD)/1_floorplan.def
UTILIZATION_DEF = $(CHECK_DEF)
UTILIZATION_STAGES = $(wildcard $(addprefix $(BUILD)/,$(addsuffix .def,2_power_grid 3_scan 4_slices \
  5_global_place 6_detail_place 7_clock_tree 8_clock_repair 9_global_route 10_detail_route)))
UTILIZATION_CHECK = FLOORPLAN_DEF=$(UTILIZATION_FLOORPLAN) UTILIZATION_DEF=$(UTILIZATION_DEF) \
  UTILIZATION_STAGES="$(UTILIZATION_STAGES)" $(CHECK_LAYOUT) scripts/utilization.tcl

utilization-check: scripts/utilization.tcl
	mkdir -p $(CHECKS)
	$(UTILIZATION_CHECK) > $(CHECKS)/utilization.log 2>&1; status=$$?; \
	  grep -E "^(ok|FAIL) |passed, [0-9]+ failed$$" $(CHECKS)/utilization.log; exit $$status

test-utilization-check: scripts/utilization.tcl
	$(call run_cases,utilization_check,$(UTILIZATION_CHECK))

# every sliced register inside its bit's band, in the routed layout once it exists
BAND_DEF = $(CHECK_DEF)
BAND_CHECK = BAND_DEF=$(BAND_DEF) $(CHECK_LAYOUT) scripts/band_check.tcl

band-check: scripts/band_check.tcl
	mkdir -p $(CHECKS)
	$(BAND_CHECK) > $(CHECKS)/band.log 2>&1; status=$$?; grep -E "^FAIL |passed, [0-9]+ failed$$" $(CHECKS)/band.log; \
	  echo "full report: $(CHECKS)/band.log"; exit $$status

test-band-check: scripts/band_check.tcl
	$(call run_cases,band_check,$(BAND_CHECK))
