DESIGN := seosan_mtb
BUILD := build/$(DESIGN)
export BUILD_DIR := $(BUILD)
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports

RTL := rtl/mtb_pkg.sv $(filter-out rtl/mtb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := constraints/func.sdc constraints/shift.sdc constraints/environment.sdc
FLOW := flow/settings.tcl flow/common.tcl $(SDC)
NETLIST := $(BUILD)/synth/$(DESIGN).v

all: place check-floorplan picture equivalence

include tools/flow.mk

.PHONY: all synth floorplan place flow-ci equivalence check-floorplan test-check-floorplan picture clean
.DELETE_ON_ERROR:

# synthesis
synth: $(NETLIST)

$(NETLIST): $(RTL) constraints/func.sdc constraints/environment.sdc flow/settings.tcl tools/synth.tcl tools/flow.mk
	mkdir -p $(@D) $(LOGS)
	$(RUN_SYNTHESIS) $(@D) $(RTL) > $(LOGS)/synth.log 2>&1 || { tail -40 $(LOGS)/synth.log; exit 1; }
	grep -E "^(cells|registers|area|worst slack) " $(LOGS)/synth.log

# floorplan, power grid and scan flops
floorplan: $(BUILD)/3_scan.odb

$(BUILD)/1_floorplan.odb: $(NETLIST) flow/floorplan.tcl $(FLOW)
	$(RUN_LAYOUT) flow/floorplan.tcl > $(LOGS)/1_floorplan.log 2>&1 || { tail -40 $(LOGS)/1_floorplan.log; exit 1; }

$(BUILD)/2_power_grid.odb: $(BUILD)/1_floorplan.odb flow/power_grid.tcl $(FLOW)
	$(RUN_LAYOUT) flow/power_grid.tcl > $(LOGS)/2_power_grid.log 2>&1 || { tail -40 $(LOGS)/2_power_grid.log; exit 1; }

$(BUILD)/3_scan.odb: $(BUILD)/2_power_grid.odb flow/scan_swap.tcl $(FLOW)
	$(RUN_LAYOUT) flow/scan_swap.tcl > $(LOGS)/3_scan.log 2>&1 || { tail -40 $(LOGS)/3_scan.log; exit 1; }

# placement
place: $(BUILD)/6_detail_place.odb

$(BUILD)/4_slices.odb: $(BUILD)/3_scan.odb flow/slices.tcl $(FLOW)
	$(RUN_LAYOUT) flow/slices.tcl > $(LOGS)/4_slices.log 2>&1 || { tail -40 $(LOGS)/4_slices.log; exit 1; }

$(BUILD)/5_global_place.odb: $(BUILD)/4_slices.odb flow/global_place.tcl $(FLOW)
	$(RUN_LAYOUT) flow/global_place.tcl > $(LOGS)/5_global_place.log 2>&1 || { tail -40 $(LOGS)/5_global_place.log; exit 1; }

$(BUILD)/6_detail_place.odb: $(BUILD)/5_global_place.odb flow/detail_place.tcl $(FLOW)
	$(RUN_LAYOUT) flow/detail_place.tcl > $(LOGS)/6_detail_place.log 2>&1 || { tail -40 $(LOGS)/6_detail_place.log; exit 1; }

# floorplan and scan targets against the placed design; each case under tests/cases must trip the check it names
CHECKED := 6_detail_place
CHECK_FLOORPLAN = PLACED_DEF=$(BUILD)/$(CHECKED).def FLOORPLAN_DEF=$(BUILD)/1_floorplan.def \
  nice openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: $(BUILD)/$(CHECKED).odb scripts/check_floorplan.tcl
	$(CHECK_FLOORPLAN) > $(LOGS)/check_floorplan.log 2>&1 || { grep -E "^(ok|FAIL) " $(LOGS)/check_floorplan.log; exit 1; }
	grep -E "^(FAIL|floorplan check)" $(LOGS)/check_floorplan.log

test-check-floorplan: $(BUILD)/$(CHECKED).odb scripts/check_floorplan.tcl
	@for case in tests/cases/check_floorplan/*.tcl; do \
	  log=$(LOGS)/check_floorplan_$$(basename $$case .tcl).log; \
	  expected=$$(sed -n 's/^# fails: //p' $$case); \
	  if CHECK_MUTATION=$$case $(CHECK_FLOORPLAN) > $$log 2>&1; then echo "not detected: $$case"; exit 1; fi; \
	  grep -q "^FAIL $$expected " $$log || { echo "failed otherwise than on $$expected: $$case"; exit 1; }; \
	  echo "detected: $$case ($$(grep -m1 "^FAIL $$expected " $$log))"; \
	done

picture: $(REPORTS)/placed.png

$(REPORTS)/placed.png: $(BUILD)/6_detail_place.odb flow/picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$(BUILD)/6_detail_place.def PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  nice openroad -no_init -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1

# the last netlist of the flow against the RTL
PROVED := 6_detail_place

equivalence: $(BUILD)/$(PROVED).odb $(EQUIVALENCE_SCRIPT)
	$(RUN_EQUIVALENCE) $(BUILD)/equivalence $(BUILD)/$(PROVED).v $(BUILD)/synth/stages $(RTL) > $(LOGS)/equivalence.log 2>&1 || { tail -20 $(LOGS)/equivalence.log; exit 1; }
	tail -1 $(LOGS)/equivalence.log

# continuous integration: synthesis through global placement, the floorplan check and the equivalence proof
flow-ci:
	$(MAKE) check-floorplan test-check-floorplan equivalence CHECKED=5_global_place PROVED=5_global_place

clean:
	rm -rf $(BUILD)
