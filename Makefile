DESIGN := seosan_mtb

# the level that the flow builds: release 1.x, or LEVEL=seosan_mtb_three_units for the derivative,
# LEVEL=seosan_mtb_low_power for its low-power release and LEVEL=seosan_mtb_fast for that release at
# 1.2 GHz, whose RTL is a patched copy of the tree in its build folder (three_units.mk, low_power.mk,
# fast.mk), LEVEL=seosan_mtb_spares for that release with spare cells, which reads its tree and synthesis
# (spares.mk), LEVEL=seosan_mtb_eco2 for ECO 2 on that release's routed database (eco2.mk) and
# LEVEL=seosan_mtb_eco3 for ECO 3 on ECO 2's (eco3.mk)
LEVEL := $(DESIGN)
export LEVEL
BUILD := build/$(LEVEL)
export BUILD_DIR := $(BUILD)
# the build whose floorplan, placement and scan chains the level keeps: release 2.3's for ECOs 2 and 3
ECO_SPARE_LEVELS := seosan_mtb_eco2 seosan_mtb_eco3
FLOW_BASE := $(if $(filter $(ECO_SPARE_LEVELS),$(LEVEL)),build/seosan_mtb_spares,$(BUILD))
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports

RTL_FILES := rtl/mtb_pkg.sv $(filter-out rtl/mtb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL := $(if $(filter $(DESIGN),$(LEVEL)),$(RTL_FILES),$(addprefix $(BUILD)/tree/,$(RTL_FILES)))
# the 1.2 GHz levels have functional constraints of their own
FUNC_SDC := constraints/$(if $(filter seosan_mtb_fast seosan_mtb_spares $(ECO_SPARE_LEVELS),$(LEVEL)),func_fast,func).sdc
SDC := $(FUNC_SDC) constraints/shift.sdc constraints/environment.sdc
FLOW := flow/settings.tcl flow/common.tcl flow/checks.tcl $(SDC)
NETLIST := $(BUILD)/synth/$(DESIGN).v

all: place check-floorplan picture equivalence gds clock-check

include tools/flow.mk
include scripts/checks.mk
include ci.mk

.PHONY: all synth floorplan place clock route eco final gds clock-check test-clock-check layout-picture power-sources flow-ci equivalence check-floorplan test-check-floorplan picture clean
.DELETE_ON_ERROR:

# Each stage reruns when the content of its inputs changes, not their dates: a stamp beside the stage holds the
# hashes of its inputs and is rewritten only when they differ, so a build folder restored beside a new checkout
# resumes from the first stage whose inputs changed.
define stamp
$(1).inputs: $(2) FORCE
	@mkdir -p $$(@D); sha256sum $(2) | cut -d " " -f 1 > $$@.new; if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# a layout stage: name, script, stage it starts from
define layout_stage
$(BUILD)/$(1).odb: $(BUILD)/$(1).inputs
	mkdir -p $(LOGS)
	$$(RUN_LAYOUT) $(2) > $(LOGS)/$(1).log 2>&1 || { tail -40 $(LOGS)/$(1).log; exit 1; }
$$(eval $$(call stamp,$(BUILD)/$(1),$(3) $(2) $(FLOW) $(LAYOUT_HOOKS)))
endef

.PHONY: FORCE
FORCE:

# synthesis
synth: $(NETLIST)

# Release 2.3 reads release 2.2's synthesis through a link in its build folder, so its netlist is release 2.2's.
ifeq ($(LEVEL),seosan_mtb_spares)
$(NETLIST): FORCE
	$(MAKE) --no-print-directory LEVEL=seosan_mtb_fast synth
else
$(NETLIST): $(NETLIST).inputs
	mkdir -p $(@D) $(LOGS)
	$(RUN_SYNTHESIS) $(@D) $(RTL) > $(LOGS)/synth.log 2>&1 || { tail -40 $(LOGS)/synth.log; exit 1; }
	grep -E "^(cells|registers|area|worst slack|power units) " $(LOGS)/synth.log
$(eval $(call stamp,$(NETLIST),$(RTL) $(FUNC_SDC) constraints/environment.sdc flow/settings.tcl tools/synth.tcl tools/flow.mk))
endif

# floorplan, power grid and scan flops
floorplan: $(BUILD)/3_scan.odb
$(eval $(call layout_stage,1_floorplan,flow/floorplan.tcl,$(NETLIST)))
$(eval $(call layout_stage,2_power_grid,flow/power_grid.tcl,$(BUILD)/1_floorplan.odb))
$(eval $(call layout_stage,3_scan,flow/scan_swap.tcl,$(BUILD)/2_power_grid.odb))

# placement
place: $(BUILD)/6_detail_place.odb
$(eval $(call layout_stage,4_slices,flow/slices.tcl,$(BUILD)/3_scan.odb))
$(eval $(call layout_stage,5_global_place,flow/global_place.tcl,$(BUILD)/4_slices.odb flow/scan_chains.tcl flow/spares.tcl))
$(eval $(call layout_stage,6_detail_place,flow/detail_place.tcl,$(BUILD)/5_global_place.odb))

# clock tree, and repairs on the propagated clocks in both modes at both corners
clock: $(BUILD)/8_clock_repair.odb
$(eval $(call layout_stage,7_clock_tree,flow/clock_tree.tcl,$(BUILD)/6_detail_place.odb))
$(eval $(call layout_stage,8_clock_repair,flow/clock_repair.tcl,$(BUILD)/7_clock_tree.odb))

# routing, the repairs on the routed design, fill and the final views
route: $(BUILD)/10_detail_route.odb
$(eval $(call layout_stage,9_global_route,flow/global_route.tcl,$(BUILD)/8_clock_repair.odb))
$(eval $(call layout_stage,10_detail_route,flow/detail_route.tcl,$(BUILD)/9_global_route.odb))
eco: $(BUILD)/11_eco.odb
$(eval $(call layout_stage,11_eco,flow/eco.tcl,$(BUILD)/10_detail_route.odb))

# leakage recovery on the routed design, for the levels whose entry in the settings' level table asks for it
RECOVERED_LEVELS := seosan_mtb_low_power seosan_mtb_fast seosan_mtb_spares
# levels with spare-cell clusters, which get the spare check and compare their abstract with the level they replace
SPARE_LEVELS := seosan_mtb_spares $(ECO_SPARE_LEVELS)
ROUTED := $(BUILD)/$(if $(filter $(LEVEL),$(RECOVERED_LEVELS)),12_leakage_recovery,11_eco).odb
$(eval $(call layout_stage,12_leakage_recovery,flow/leakage_recovery.tcl,$(BUILD)/11_eco.odb))

FINAL := $(BUILD)/final
final: $(FINAL)/$(DESIGN).def

ifeq ($(LEVEL),seosan_mtb_eco2)
include eco2.mk
else ifeq ($(LEVEL),seosan_mtb_eco3)
include eco3.mk
else
$(FINAL)/$(DESIGN).def: $(FINAL)/$(DESIGN).inputs
	mkdir -p $(@D)
	$(RUN_LAYOUT) flow/finish.tcl > $(LOGS)/12_finish.log 2>&1 || { tail -40 $(LOGS)/12_finish.log; exit 1; }
$(eval $(call stamp,$(FINAL)/$(DESIGN),$(ROUTED) flow/finish.tcl $(FLOW) $(LAYOUT_HOOKS)))
endif

gds: $(FINAL)/$(DESIGN).gds

$(FINAL)/$(DESIGN).gds: $(FINAL)/$(DESIGN).gds.inputs
	FINAL_DEF=$(FINAL)/$(DESIGN).def FINAL_GDS=$@ nice $(PYTHON_EXE) flow/stream.py > $(LOGS)/13_stream.log 2>&1 || { tail -20 $(LOGS)/13_stream.log; exit 1; }
	tail -1 $(LOGS)/13_stream.log
$(eval $(call stamp,$(FINAL)/$(DESIGN).gds,$(FINAL)/$(DESIGN).def flow/stream.py flow/settings.tcl))

# insertion delay, skew and clock slew of the routed design, one mode and corner a session; the first session
# extracts the wires for the others, which then run side by side
CLOCK_MODES := func shift
CLOCK_CORNERS := slow typical fast
CLOCK_LIMITS :=
CLOCK_REPORT = $(OWN_REPORTS)/clock_figures.rpt
CLOCK_LOG = $(OWN_LOGS)/clock_figures.log
CLOCK_SPEF = $(OWN_REPORTS)/clock_figures.spef
CLOCK_FIGURES = FINAL_DEF=$(OWN_FINAL)/$(DESIGN).def CLOCK_SPEF=$(CLOCK_SPEF) $(CLOCK_LIMITS) \
  $(RUN_OPEN_CHECK) scripts/clock_figures.tcl

clock-check: $(call layout_input,$(FINAL)/$(DESIGN).def) scripts/clock_figures.tcl
	mkdir -p $(OWN_REPORTS) $(OWN_LOGS)
	rm -f $(CLOCK_REPORT) $(CLOCK_LOG)
	[ $(CLOCK_SPEF) -nt $(OWN_FINAL)/$(DESIGN).def ] || rm -f $(CLOCK_SPEF)
	sessions=$$(for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do echo $$mode.$$corner; done; done); \
	run() { CLOCK_MODE=$${1%.*} CLOCK_CORNER=$${1#*.} CLOCK_REPORT=$(CLOCK_REPORT).$$1 $(CLOCK_FIGURES) > $(CLOCK_LOG).$$1 2>&1; }; \
	first=$$(echo $$sessions | cut -d " " -f 1); status=0; run $$first || status=1; \
	pids=; for session in $$(echo $$sessions | cut -s -d " " -f 2-); do run $$session & pids="$$pids $$!"; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for session in $$sessions; do cat $(CLOCK_LOG).$$session >> $(CLOCK_LOG); cat $(CLOCK_REPORT).$$session >> $(CLOCK_REPORT) 2>/dev/null; \
	  rm -f $(CLOCK_LOG).$$session $(CLOCK_REPORT).$$session; done; \
	grep -E "^(ok|FAIL|clock check)" $(CLOCK_LOG); exit $$status

# the check must fail when the insertion limit of clk at the slow corner is lowered below the tree's own
test-clock-check: $(call layout_input,$(FINAL)/$(DESIGN).def) scripts/clock_figures.tcl
	if $(MAKE) --no-print-directory clock-check CLOCK_MODES=func CLOCK_CORNERS=slow CLOCK_LIMITS=CLOCK_INSERTION_CLK=200 \
	  CLOCK_REPORT=$(OWN_REPORTS)/clock_figures_lowered.rpt CLOCK_LOG=$(OWN_LOGS)/clock_figures_lowered.log > /dev/null 2>&1; then \
	  echo "not detected: insertion limit of clk lowered to 200 ps"; exit 1; fi
	grep -m1 "^FAIL insertion_clk " $(OWN_LOGS)/clock_figures_lowered.log

# sources for the static IR check at the top's feed points, as lines for the sign-off configuration
power-sources: $(REPORTS)/power_sources.toml

$(REPORTS)/power_sources.toml: $(FINAL)/$(DESIGN).def scripts/power_sources.tcl
	mkdir -p $(@D)
	FINAL_DB=$(FINAL)/$(DESIGN).odb SOURCES_FILE=$@ $(RUN_CHECK) scripts/power_sources.tcl > $(LOGS)/power_sources.log 2>&1
	grep -E "^(VDD|VSS):" $(LOGS)/power_sources.log

# floorplan and scan targets against the placed design; each case under tests/cases must trip the check it names
# Another database is checked in its final state, against the floorplan of the flow's own layout.
CHECKED := $(if $(and $(OWN_FLOW),$(filter-out $(ECO_SPARE_LEVELS),$(LEVEL))),6_detail_place,final/$(DESIGN))
CHECK_FLOORPLAN = PLACED_DB=$(OWN_LAYOUT)/$(CHECKED).odb FLOORPLAN_DEF=$(FLOW_BASE)/1_floorplan.def \
  $(RUN_CHECK) scripts/check_floorplan.tcl

check-floorplan: $(call layout_input,$(BUILD)/$(CHECKED).odb) scripts/check_floorplan.tcl
	mkdir -p $(OWN_LOGS)
	$(CHECK_FLOORPLAN) > $(OWN_LOGS)/check_floorplan.log 2>&1 || { grep -E "^(ok|FAIL) " $(OWN_LOGS)/check_floorplan.log; exit 1; }
	grep -E "^(FAIL|floorplan check)" $(OWN_LOGS)/check_floorplan.log

test-check-floorplan: $(call layout_input,$(BUILD)/$(CHECKED).odb) scripts/check_floorplan.tcl
	@mkdir -p $(OWN_LOGS); for case in tests/cases/check_floorplan/*.tcl; do \
	  log=$(OWN_LOGS)/check_floorplan_$$(basename $$case .tcl).log; \
	  expected=$$(sed -n 's/^# fails: //p' $$case); \
	  if CHECK_MUTATION=$$case $(CHECK_FLOORPLAN) > $$log 2>&1; then echo "not detected: $$case"; exit 1; fi; \
	  grep -q "^FAIL $$expected " $$log || { echo "failed otherwise than on $$expected: $$case"; exit 1; }; \
	  echo "detected: $$case ($$(grep -m1 "^FAIL $$expected " $$log))"; \
	done

picture: $(REPORTS)/placed.png

# the routed layout for the documents, coarse enough to stay small
LAYOUT_PICTURE := doc/$(if $(filter $(DESIGN),$(LEVEL)),layout,layout_$(LEVEL:$(DESIGN)_%=%)).png
layout-picture: $(LAYOUT_PICTURE)

$(LAYOUT_PICTURE): $(FINAL)/$(DESIGN).def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ $(RUN_PICTURE) flow/picture.tcl > $(LOGS)/layout_picture.log 2>&1

$(REPORTS)/placed.png: $(BUILD)/6_detail_place.odb flow/picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$(BUILD)/6_detail_place.def PICTURE_FILE=$@ $(RUN_PICTURE) flow/picture.tcl > $(LOGS)/picture.log 2>&1

# the last netlist of the flow against the RTL
PROVED := $(if $(filter $(ECO_SPARE_LEVELS),$(LEVEL)),final/$(DESIGN),6_detail_place)

ifeq ($(filter $(ECO_SPARE_LEVELS),$(LEVEL)),)
equivalence: $(BUILD)/$(PROVED).odb $(EQUIVALENCE_SCRIPT)
	$(RUN_EQUIVALENCE) $(BUILD)/equivalence $(BUILD)/$(PROVED).v $(BUILD)/synth/stages $(RTL) > $(LOGS)/equivalence.log 2>&1 || { tail -20 $(LOGS)/equivalence.log; exit 1; }
	tail -1 $(LOGS)/equivalence.log
endif

# continuous integration: synthesis through global placement, the floorplan check and the equivalence proof
flow-ci:
	$(MAKE) check-floorplan test-check-floorplan equivalence CHECKED=5_global_place PROVED=5_global_place

clean:
	rm -rf $(BUILD)

# hand-off views and the full sign-off, after the stage targets they depend on
include release.mk

# ECO 1 on the routed database of release 1.0, the derivative with three power units, its low-power release,
# that release at 1.2 GHz, its spare-cell release, ECO 2 on that and ECO 3 on ECO 2, each started from the top
# level
ifeq ($(LEVEL),$(DESIGN))
include eco.mk
include three_units.mk
include low_power.mk
include fast.mk
include spares.mk
include eco2.mk
include eco3.mk
endif
