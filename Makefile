DESIGN := seosan_mtb
BUILD := build/$(DESIGN)
export BUILD_DIR := $(BUILD)
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports

RTL := rtl/mtb_pkg.sv $(filter-out rtl/mtb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := constraints/func.sdc constraints/shift.sdc constraints/environment.sdc
FLOW := flow/settings.tcl flow/common.tcl $(SDC)
NETLIST := $(BUILD)/synth/$(DESIGN).v

all: place check-floorplan picture equivalence gds clock-check

include tools/flow.mk
include scripts/checks.mk
include ci.mk

.PHONY: all synth floorplan place clock route final gds clock-check test-clock-check layout-picture power-sources flow-ci equivalence check-floorplan test-check-floorplan picture clean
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

# clock tree, and repairs on the propagated clocks in both modes at both corners
clock: $(BUILD)/8_clock_repair.odb

$(BUILD)/7_clock_tree.odb: $(BUILD)/6_detail_place.odb flow/clock_tree.tcl $(FLOW)
	$(RUN_LAYOUT) flow/clock_tree.tcl > $(LOGS)/7_clock_tree.log 2>&1 || { tail -40 $(LOGS)/7_clock_tree.log; exit 1; }

$(BUILD)/8_clock_repair.odb: $(BUILD)/7_clock_tree.odb flow/clock_repair.tcl $(FLOW)
	$(RUN_LAYOUT) flow/clock_repair.tcl > $(LOGS)/8_clock_repair.log 2>&1 || { tail -40 $(LOGS)/8_clock_repair.log; exit 1; }

# routing, fill and the final views
route: $(BUILD)/10_detail_route.odb

$(BUILD)/9_global_route.odb: $(BUILD)/8_clock_repair.odb flow/global_route.tcl $(FLOW)
	$(RUN_LAYOUT) flow/global_route.tcl > $(LOGS)/9_global_route.log 2>&1 || { tail -40 $(LOGS)/9_global_route.log; exit 1; }

$(BUILD)/10_detail_route.odb: $(BUILD)/9_global_route.odb flow/detail_route.tcl $(FLOW)
	$(RUN_LAYOUT) flow/detail_route.tcl > $(LOGS)/10_detail_route.log 2>&1 || { tail -40 $(LOGS)/10_detail_route.log; exit 1; }

FINAL := $(BUILD)/final
final: $(FINAL)/$(DESIGN).def

$(FINAL)/$(DESIGN).def: $(BUILD)/10_detail_route.odb flow/finish.tcl $(FLOW)
	mkdir -p $(@D)
	$(RUN_LAYOUT) flow/finish.tcl > $(LOGS)/11_finish.log 2>&1 || { tail -40 $(LOGS)/11_finish.log; exit 1; }

gds: $(FINAL)/$(DESIGN).gds

$(FINAL)/$(DESIGN).gds: $(FINAL)/$(DESIGN).def flow/stream.py flow/settings.tcl
	FINAL_DEF=$< FINAL_GDS=$@ nice $(PYTHON_EXE) flow/stream.py > $(LOGS)/12_stream.log 2>&1 || { tail -20 $(LOGS)/12_stream.log; exit 1; }
	tail -1 $(LOGS)/12_stream.log

# insertion delay, skew and clock slew of the routed design, one mode and corner a session
CLOCK_MODES := func shift
CLOCK_CORNERS := slow fast
CLOCK_LIMITS :=
CLOCK_REPORT = $(REPORTS)/clock_figures.rpt
CLOCK_LOG = $(LOGS)/clock_figures.log
CLOCK_FIGURES = FINAL_DEF=$(FINAL)/$(DESIGN).def CLOCK_REPORT=$(CLOCK_REPORT) CLOCK_SPEF=$(REPORTS)/clock_figures.spef \
  $(CLOCK_LIMITS) nice openroad -no_init -no_splash -threads 4 -exit scripts/clock_figures.tcl

clock-check: $(FINAL)/$(DESIGN).def scripts/clock_figures.tcl
	mkdir -p $(REPORTS)
	rm -f $(CLOCK_REPORT) $(CLOCK_LOG)
	[ $(REPORTS)/clock_figures.spef -nt $(FINAL)/$(DESIGN).def ] || rm -f $(REPORTS)/clock_figures.spef
	status=0; for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	  CLOCK_MODE=$$mode CLOCK_CORNER=$$corner $(CLOCK_FIGURES) >> $(CLOCK_LOG) 2>&1 || status=1; \
	done; done; grep -E "^(ok|FAIL|clock check)" $(CLOCK_LOG); exit $$status

# the check must fail when the insertion limit of clk at the slow corner is lowered below the tree's own
test-clock-check: $(FINAL)/$(DESIGN).def scripts/clock_figures.tcl
	if $(MAKE) --no-print-directory clock-check CLOCK_MODES=func CLOCK_CORNERS=slow CLOCK_LIMITS=CLOCK_INSERTION_CLK=200 \
	  CLOCK_REPORT=$(REPORTS)/clock_figures_lowered.rpt CLOCK_LOG=$(LOGS)/clock_figures_lowered.log > /dev/null 2>&1; then \
	  echo "not detected: insertion limit of clk lowered to 200 ps"; exit 1; fi
	grep -m1 "^FAIL insertion_clk " $(LOGS)/clock_figures_lowered.log

# sources for the static IR check at the top's feed points, as lines for the sign-off configuration
power-sources: $(REPORTS)/power_sources.toml

$(REPORTS)/power_sources.toml: $(FINAL)/$(DESIGN).def scripts/power_sources.tcl
	mkdir -p $(@D)
	FINAL_DEF=$< SOURCES_FILE=$@ nice openroad -no_init -no_splash -exit scripts/power_sources.tcl > $(LOGS)/power_sources.log 2>&1
	grep -E "^(VDD|VSS):" $(LOGS)/power_sources.log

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

# the routed layout for the documents, coarse enough to stay small
layout-picture: doc/layout.png

doc/layout.png: $(FINAL)/$(DESIGN).def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_RESOLUTION=0.4 QT_QPA_PLATFORM=offscreen \
	  nice openroad -no_init -no_splash -exit flow/picture.tcl > $(LOGS)/layout_picture.log 2>&1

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

# hand-off views and the full sign-off, after the stage targets they depend on
include release.mk
