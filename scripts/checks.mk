include tools/simulation.mk
include tools/checks.mk

.PHONY: checks test-checks scan-check test-scan-check xcheck test-xcheck slvt-check test-slvt-check \
  utilization-check test-utilization-check band-check test-band-check
.DELETE_ON_ERROR:

CHECKS := build/checks$(if $(filter $(DESIGN),$(LEVEL)),,/$(LEVEL))

# The checks judge the flow's own layout unless OWN_LAYOUT names another folder with a final database, such as
# an ECO's. Their logs and reports then go beside that database and under CHECKS.
OWN_LAYOUT := $(BUILD)
OWN_FINAL = $(OWN_LAYOUT)/final
OWN_LOGS = $(OWN_LAYOUT)/logs
OWN_REPORTS = $(OWN_LAYOUT)/reports
OWN_RTL = $(or $(RTL),rtl/mtb_pkg.sv $(filter-out rtl/mtb_pkg.sv,$(sort $(wildcard rtl/*.sv))))

# A stage of the flow's own layout is a prerequisite that make may rebuild. A database in another folder is
# hashed into a stamp instead, so that checking it never starts a rule of the flow that made it.
OWN_FLOW = $(filter $(BUILD),$(OWN_LAYOUT))
layout_input = $(if $(OWN_FLOW),$(1),$(2))

define layout_stamp
$(1): FORCE
	@mkdir -p $$(@D); sha256sum $(2) > $$@.new || exit 1; if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# the final database once the routed design exists, else the placed one
CHECK_VIEWS = $(if $(wildcard $(OWN_FINAL)/$(DESIGN).odb),$(OWN_FINAL)/$(DESIGN),$(OWN_LAYOUT)/6_detail_place)
CHECK_NETLIST = $(CHECK_VIEWS).v
CHECK_DB = $(CHECK_VIEWS).odb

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
SCAN_STITCHED = $(FLOW_BASE)/5_global_place.odb
SCAN_RECORD = $(CHECKS)/scan/$(notdir $(basename $(SCAN_STITCHED)))_chains.txt
SCAN_MODELS = $(CHECKS)/scan/$(notdir $(basename $(SCAN_NETLIST)))_cells.v
MACRO_MODELS := sim/fakeram_256x128.sv sim/fakeram7_64x256.sv sim/fakeram7_256x32.sv
SCAN_CHECK = SCAN_NETLIST=$(SCAN_NETLIST) CHAIN_RECORD=$(SCAN_RECORD) CELL_MODELS=$(SCAN_MODELS) \
  MACRO_MODELS="$(MACRO_MODELS)" SCAN_WORK=$(1) SIMULATION="$(call SIMULATE,$(1)/files.f,scan_check_tb,1)" \
  tclsh scripts/scan_check.tcl

$(SCAN_RECORD): $(SCAN_RECORD:.txt=.inputs) scripts/scan_record.tcl
	mkdir -p $(@D)
	STITCHED_DB=$(SCAN_STITCHED) CHAIN_RECORD=$@ $(RUN_CHECK) scripts/scan_record.tcl > $(@:.txt=.log) 2>&1 || $(call STEP_FAILED,$(@:.txt=.log))
$(eval $(call layout_stamp,$(SCAN_RECORD:.txt=.inputs),$(SCAN_STITCHED)))

$(SCAN_MODELS): $(SCAN_MODELS:.v=.inputs) scripts/cell_models.tcl flow/settings.tcl
	mkdir -p $(@D)
	tclsh scripts/cell_models.tcl $(SCAN_NETLIST) $@ > $(@:.v=.log) 2>&1 || $(call STEP_FAILED,$(@:.v=.log))
$(eval $(call layout_stamp,$(SCAN_MODELS:.v=.inputs),$(SCAN_NETLIST)))

scan-check: $(SCAN_RECORD) $(SCAN_MODELS) scripts/scan_check.tcl
	$(call SCAN_CHECK,$(CHECKS)/scan/run) > $(CHECKS)/scan/check.log 2>&1; status=$$?; cat $(CHECKS)/scan/check.log; exit $$status

test-scan-check: $(SCAN_RECORD) $(SCAN_MODELS) scripts/scan_check.tcl
	$(call run_cases,scan_check,$(call SCAN_CHECK,$(CHECKS)/scan_check/cases/$$name))

# four-state simulation of the RTL from unknown: no control output unknown once both resets have acted
RTL_SOURCES = $(OWN_RTL)
# releases 2.4 and 2.5 also watch their PEAK registers and their next state
XCHECK_BENCH := scripts/xcheck_gate_monitor.sv $(if $(filter $(ECO_SPARE_LEVELS),$(LEVEL)),scripts/xcheck_peak_monitor.sv) scripts/xcheck_tb.sv
XCHECK = XCHECK_SOURCES="$(RTL_SOURCES) $(sort $(wildcard sim/*.sv))" XCHECK_BENCH="$(XCHECK_BENCH)" \
  XCHECK_TOP_FILE=$(filter $(DESIGN).sv %/$(DESIGN).sv,$(RTL_SOURCES)) XCHECK_WORK=$(1) \
  SIMULATION="$(call SIMULATE,$(1)/files.f,xcheck_tb,1)" tclsh scripts/xcheck.tcl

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
UTILIZATION_FLOORPLAN = $(FLOW_BASE)/1_floorplan.odb
UTILIZATION_DB = $(CHECK_DB)
UTILIZATION_STAGES = $(wildcard $(addprefix $(OWN_LAYOUT)/,$(addsuffix .odb,2_power_grid 3_scan 4_slices \
  5_global_place 6_detail_place 7_clock_tree 8_clock_repair 9_global_route 10_detail_route)))
UTILIZATION_CHECK = FLOORPLAN_DB=$(UTILIZATION_FLOORPLAN) UTILIZATION_DB=$(UTILIZATION_DB) \
  UTILIZATION_STAGES="$(UTILIZATION_STAGES)" $(RUN_CHECK) scripts/utilization.tcl

utilization-check: scripts/utilization.tcl
	mkdir -p $(CHECKS)
	$(UTILIZATION_CHECK) > $(CHECKS)/utilization.log 2>&1; status=$$?; \
	  grep -E "^(ok|FAIL) |passed, [0-9]+ failed$$" $(CHECKS)/utilization.log; exit $$status

test-utilization-check: scripts/utilization.tcl
	$(call run_cases,utilization_check,$(UTILIZATION_CHECK))

# every sliced register inside its bit's band, in the routed layout once it exists
BAND_DB = $(CHECK_DB)
BAND_CHECK = BAND_DB=$(BAND_DB) $(RUN_CHECK) scripts/band_check.tcl

band-check: scripts/band_check.tcl
	mkdir -p $(CHECKS)
	$(BAND_CHECK) > $(CHECKS)/band.log 2>&1; status=$$?; grep -E "^FAIL |passed, [0-9]+ failed$$" $(CHECKS)/band.log; \
	  echo "full report: $(CHECKS)/band.log"; exit $$status

test-band-check: scripts/band_check.tcl
	$(call run_cases,band_check,$(BAND_CHECK))

# power of the workload by unit, clock gate and hold buffer, from the level's sign-off folder and routed netlist,
# with the load duty of the register groups from the workload run of its RTL and testbench with a monitor bound in
.PHONY: power-breakdown test-power-breakdown
BREAKDOWN_SIGNOFF = $(SIGNOFF_OUT)
BREAKDOWN_NETLIST = $(OWN_FINAL)/$(DESIGN).v
BREAKDOWN_REPORT = $(OWN_REPORTS)/power_breakdown.txt
LOAD_DUTY = $(CHECKS)/load_duty
LOAD_DUTY_TESTBENCH = $(addprefix $(if $(filter $(DESIGN),$(LEVEL)),,$(BUILD)/tree/), \
  tb/mtb_tb_reference.sv tb/seosan_mtb_tb.sv)
WORKLOAD_DESCRIPTION = $(if $(filter $(DESIGN),$(LEVEL)),design.json,$(BUILD)/design.json)

# the low-power slice's goal, 10% below release 2.0's 64.1 mW, and its 1.2 GHz grade's, which releases 2.3 and 2.4 keep
BREAKDOWN_GOAL := $(if $(filter seosan_mtb_fast seosan_mtb_spares $(ECO_SPARE_LEVELS),$(LEVEL)),44.85,57.69)
# The measures of releases 2.1 to 2.4 are built, so their breakdowns give the measured figures alone.
BREAKDOWN_MEASURED := $(if $(filter seosan_mtb_low_power seosan_mtb_fast seosan_mtb_spares $(ECO_SPARE_LEVELS),$(LEVEL)),--measured)
BREAKDOWN = python3 scripts/power_breakdown.py --signoff $(1) --netlist $(BREAKDOWN_NETLIST) \
  --limits signoff/$(LEVEL).limits.toml --load-duty $(LOAD_DUTY)/simulation.log --goal $(BREAKDOWN_GOAL) \
  $(BREAKDOWN_MEASURED)

$(LOAD_DUTY)/simulation.log: scripts/load_duty_monitor.sv $(RTL_SOURCES) $(LOAD_DUTY_TESTBENCH) \
  $(WORKLOAD_DESCRIPTION)
	mkdir -p $(@D)
	printf '%s\n' $(RTL_SOURCES) $(sort $(wildcard sim/*.sv)) $(LOAD_DUTY_TESTBENCH) $< > $(@D)/files.f
	workload=$$(grep -o '+test=workload[^"]*' $(WORKLOAD_DESCRIPTION)) || \
	  { echo "no workload run in $(WORKLOAD_DESCRIPTION)"; exit 1; }; \
	  $(call SIMULATE,$(@D)/files.f,seosan_mtb_tb,1) $$workload > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	grep -q "^BENCH PASS" $@.new || { tail -20 $@.new; exit 1; }
	mv $@.new $@

power-breakdown: $(LOAD_DUTY)/simulation.log scripts/power_breakdown.py
	mkdir -p $(OWN_REPORTS)
	$(call BREAKDOWN,$(BREAKDOWN_SIGNOFF)) > $(BREAKDOWN_REPORT).new && mv $(BREAKDOWN_REPORT).new $(BREAKDOWN_REPORT)
	sed -n '/^measures/,$$p' $(BREAKDOWN_REPORT)
	echo "full report: $(BREAKDOWN_REPORT)"

# A copy of the sign-off folder whose power table is cut off in mid-line must stop the breakdown on that table.
test-power-breakdown: $(LOAD_DUTY)/simulation.log scripts/power_breakdown.py
	rm -rf $(LOAD_DUTY)/cut
	mkdir -p $(LOAD_DUTY)/cut/power $(LOAD_DUTY)/cut/activity
	ln -s $(abspath $(BREAKDOWN_SIGNOFF)/report.json) $(LOAD_DUTY)/cut/
	ln -s $(abspath $(wildcard $(BREAKDOWN_SIGNOFF)/power/macro*.lib)) $(LOAD_DUTY)/cut/power/
	ln -s $(abspath $(BREAKDOWN_SIGNOFF)/activity/activity.tcl) $(LOAD_DUTY)/cut/activity/
	head -c 1000000 $(BREAKDOWN_SIGNOFF)/power/instances.tsv > $(LOAD_DUTY)/cut/power/instances.tsv
	if $(call BREAKDOWN,$(LOAD_DUTY)/cut) > $(LOAD_DUTY)/cut.log 2>&1; then \
	  echo "not detected: a power table cut off in mid-line"; exit 1; fi
	grep "^error: .*instances.tsv" $(LOAD_DUTY)/cut.log

# failing endpoints of the final layout by path class, with the worst path's depth and delays, setup at SS and
# hold at FF in both modes, under the level's functional constraints or those given in RECORD_FUNC_SDC, on the
# wires that the clock check extracted
.PHONY: timing-record
RECORD_FUNC_SDC = $(FUNC_SDC)
RECORD_DIR = $(OWN_REPORTS)/timing_record_$(notdir $(basename $(RECORD_FUNC_SDC)))
RECORD_SESSION = RECORD_MODE=$(firstword $(subst ., ,$(1))) RECORD_CORNER=$(lastword $(subst ., ,$(1))) \
  RECORD_SDC=$(if $(filter func.%,$(1)),$(RECORD_FUNC_SDC),constraints/shift.sdc) RECORD_SPEF=$(OWN_REPORTS)/clock_figures.spef \
  RECORD_DEF=$(OWN_FINAL)/$(DESIGN).def RECORD_OUT=$(RECORD_DIR)/$(1).tsv RECORD_ENDPOINTS=$(RECORD_DIR)/$(1).endpoints \
  $(RUN_CHECK) scripts/timing_record.tcl > $(RECORD_DIR)/$(1).log 2>&1

timing-record: $(call layout_input,$(BUILD)/final/$(DESIGN).def) scripts/timing_record.tcl $(RECORD_FUNC_SDC)
	[ $(OWN_REPORTS)/clock_figures.spef -nt $(OWN_FINAL)/$(DESIGN).def ] || $(MAKE) --no-print-directory clock-check || true
	[ -f $(OWN_REPORTS)/clock_figures.spef ] || { echo "no extracted wires of $(OWN_FINAL)/$(DESIGN).def"; exit 1; }
	rm -rf $(RECORD_DIR)
	mkdir -p $(RECORD_DIR)
	status=0; pids=; \
	for session in func.slow func.fast shift.slow shift.fast; do \
	  ( case $$session in \
	    func.slow) $(call RECORD_SESSION,func.slow) ;; \
	    func.fast) $(call RECORD_SESSION,func.fast) ;; \
	    shift.slow) $(call RECORD_SESSION,shift.slow) ;; \
	    shift.fast) $(call RECORD_SESSION,shift.fast) ;; esac ) & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	[ $$status -eq 0 ] || { tail -5 $(RECORD_DIR)/*.log; exit 1; }
	head -1 $(RECORD_DIR)/func.slow.tsv > $(RECORD_DIR)/timing_record.tsv
	for session in func.slow shift.slow func.fast shift.fast; do tail -n +2 $(RECORD_DIR)/$$session.tsv; done >> $(RECORD_DIR)/timing_record.tsv
	grep -h "^timing record" $(RECORD_DIR)/*.log
	cut -f 1-9 $(RECORD_DIR)/timing_record.tsv | column -t -s "$$(printf '\t')"

# spare cells of a level with spares: mix, reach of every type over every site, ties, open outputs, dont_touch,
# and the spare flops' data, clock, scan enable and chains, on the routed database once it exists
.PHONY: spare-check test-spare-check spare-map
SPARE_DB = $(CHECK_DB)
SPARE_CHECK = SPARE_DB=$(SPARE_DB) $(if $(filter seosan_mtb_eco2,$(LEVEL)),ECO_MAP=$(BUILD)/eco2_map_final.csv) \
  $(if $(filter seosan_mtb_eco3,$(LEVEL)),ECO_MAP=$(BUILD)/used_spares.csv) \
  $(RUN_CHECK) scripts/spare_check.tcl

spare-check: scripts/spare_check.tcl scripts/spare_trace.tcl $(if $(filter seosan_mtb_eco3,$(LEVEL)),$(BUILD)/used_spares.csv)
	mkdir -p $(CHECKS)
	$(SPARE_CHECK) > $(CHECKS)/spare.log 2>&1; status=$$?; grep -E "^(ok|FAIL|info) |passed, [0-9]+ failed$$" $(CHECKS)/spare.log; exit $$status

test-spare-check: scripts/spare_check.tcl scripts/spare_trace.tcl $(if $(filter seosan_mtb_eco3,$(LEVEL)),$(BUILD)/used_spares.csv)
	$(call run_cases,spare_check,$(SPARE_CHECK))
	$(if $(filter $(ECO_SPARE_LEVELS),$(LEVEL)),$(call run_cases,spare_check/eco2,$(SPARE_CHECK)))

# the spare map of the routed database, which the documents keep beside the level's hand-off notes
SPARE_MAP := doc/spare_map_$(LEVEL:$(DESIGN)_%=%).csv
spare-map: $(SPARE_MAP)

$(SPARE_MAP): $(OWN_FINAL)/$(DESIGN).odb scripts/spare_map.tcl scripts/spare_trace.tcl
	SPARE_DB=$< SPARE_MAP=$@ $(RUN_CHECK) scripts/spare_map.tcl > $(OWN_LOGS)/spare_map.log 2>&1 || { tail -5 $(OWN_LOGS)/spare_map.log; exit 1; }
	tail -1 $(OWN_LOGS)/spare_map.log
