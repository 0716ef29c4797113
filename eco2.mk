# Release 2.4, ECO 2 on release 2.3's routed database: field PEAK in SLOTS, made by reconnecting release 2.3's
# spare cells and rerouting the nets that the change touches. The patched tree is release 2.2's with
# eco/peak.patch; its synthesis is the sign-off's reference netlist, and the layout is release 2.3's final
# database changed by flow/eco2.tcl (Makefile, level seosan_mtb_eco2).
ECO2_LEVEL := seosan_mtb_eco2
ifeq ($(LEVEL),seosan_mtb_eco2)
# The level's own rules, read by the Makefile in place of the final stage: the nets traced on release 2.3's final
# database, the patch mapped onto the spare types, the ECO map, and the change made by flow/eco2.tcl.
include tools/eco.mk

# The tools read release 2.3's settings, whose level row, outline and flow settings release 2.4 keeps; the flow
# settings file is an input of every stage of every level, so it names no level of its own for release 2.4.
unexport LEVEL
SETTINGS_LEVEL := env LEVEL=seosan_mtb_spares
RUN_LAYOUT := $(SETTINGS_LEVEL) $(RUN_LAYOUT)
RUN_CHECK := $(SETTINGS_LEVEL) $(RUN_CHECK)
RUN_OPEN_CHECK := $(SETTINGS_LEVEL) $(RUN_OPEN_CHECK)
RUN_PICTURE := PICTURE_USED_SPARES=$(BUILD)/eco2_map_final.csv $(SETTINGS_LEVEL) $(RUN_PICTURE)
RUN_SYNTHESIS := $(SETTINGS_LEVEL) $(RUN_SYNTHESIS)
RUN_EQUIVALENCE := $(SETTINGS_LEVEL) $(RUN_EQUIVALENCE)
RUN_SPARE_SYNTHESIS := $(SETTINGS_LEVEL) $(RUN_SPARE_SYNTHESIS)

ECO2_START := build/seosan_mtb_spares/final/$(DESIGN).odb
ECO2_NETS := doc/eco2_nets.csv
ECO2_SPARE_MAP := doc/spare_map_spares.csv
ECO2_PATCH := $(BUILD)/patch/peak_logic.v
ECO2_MAP := $(BUILD)/eco2_map.csv
ECO2_FINAL_MAP := $(BUILD)/eco2_map_final.csv
SLOW_LIBRARIES = $$(echo 'source flow/settings.tcl; puts [join $$slow_libs]' | $(SETTINGS_LEVEL) tclsh)

.PHONY: trace patch map map-check test-map-check

# Synthesis keeps register names but not net names, so the nets are found by their function and held to the
# committed list before any layout work.
trace: $(BUILD)/trace/nets.csv

$(BUILD)/trace/nets.csv: $(BUILD)/trace/nets.inputs
	mkdir -p $(@D) $(LOGS)
	DUMP_DB=$(ECO2_START) DUMP_FILE=$(@D)/netlist.txt $(RUN_CHECK) scripts/netlist_dump.tcl > $(LOGS)/trace.log 2>&1 || { tail -5 $(LOGS)/trace.log; exit 1; }
	python3 scripts/eco2_trace.py $(@D)/netlist.txt $@.new $(@D)/report.txt $(SLOW_LIBRARIES) >> $(LOGS)/trace.log 2>&1 || { tail -5 $(LOGS)/trace.log; exit 1; }
	cat $(@D)/report.txt
	diff $(ECO2_NETS) $@.new || { echo "the nets traced on release 2.3 differ from $(ECO2_NETS)"; exit 1; }
	mv $@.new $@
$(eval $(call stamp,$(BUILD)/trace/nets,$(ECO2_START) scripts/netlist_dump.tcl scripts/eco2_trace.py $(ECO2_NETS)))

# the patch logic mapped onto the spare types alone, timed against the arrivals of its inputs on release 2.3
patch: $(ECO2_PATCH)

$(ECO2_PATCH): $(ECO2_PATCH).inputs
	mkdir -p $(@D) $(LOGS)
	$(RUN_SPARE_SYNTHESIS) $(@D) peak_logic eco/peak_logic.sdc eco/peak_logic.sv > $(LOGS)/patch_synth.log 2>&1 || { tail -20 $(LOGS)/patch_synth.log; exit 1; }
	grep -E "^(cells|area|worst slack) " $(LOGS)/patch_synth.log
$(eval $(call stamp,$(ECO2_PATCH),eco/peak_logic.sv eco/peak_logic.sdc tools/spare_synth.tcl flow/settings.tcl))

# each mapped gate on a free spare of its type, and the PEAK registers on spare flops on clk, with the fixed
# assignments last
map: $(ECO2_MAP)

$(ECO2_MAP): $(ECO2_PATCH) $(ECO2_NETS) $(ECO2_SPARE_MAP) eco/peak_map_fixed.csv scripts/eco2_map.py
	python3 scripts/eco2_map.py $(ECO2_PATCH) $(ECO2_NETS) $(ECO2_SPARE_MAP) $@.new eco/peak_map_fixed.csv
	mv $@.new $@

# the map of the final layout, with its hold buffers, once it exists
MAP_CHECKED = $(if $(wildcard $(ECO2_FINAL_MAP)),$(ECO2_FINAL_MAP),$(ECO2_MAP))
MAP_CHECK = python3 scripts/eco2_map_check.py $(1) $(ECO2_PATCH) $(ECO2_SPARE_MAP)

map-check: $(ECO2_MAP) scripts/eco2_map_check.py
	mkdir -p $(CHECKS)
	$(call MAP_CHECK,$(MAP_CHECKED)) > $(CHECKS)/map.log 2>&1; status=$$?; cat $(CHECKS)/map.log; exit $$status

test-map-check: $(ECO2_MAP) scripts/eco2_map_check.py
	@for case in tests/cases/eco2_map_check/*.csv; do \
	  expected=$$(sed -n '1s/^# fails: //p' $$case); \
	  log=$(CHECKS)/map_cases/$$(basename $$case .csv).log; mkdir -p $$(dirname $$log); \
	  if CHECK_MUTATION=$$case $(call MAP_CHECK,$(MAP_CHECKED)) > $$log 2>&1; then echo "not detected: $$case"; exit 1; fi; \
	  grep -q "^FAIL $$expected " $$log || { echo "failed otherwise than on $$expected: $$case"; exit 1; }; \
	  echo "detected: $$case ($$(grep -m1 "^FAIL $$expected " $$log | tr -s ' '))"; \
	done

# the change on release 2.3's final database, then the final views; no placement step runs
$(FINAL)/$(DESIGN).def: $(FINAL)/$(DESIGN).inputs $(BUILD)/trace/nets.csv
	mkdir -p $(@D) $(LOGS)
	ECO_DIR=$(BUILD) ECO_START=$(ECO2_START) SPARE_MAP=$(ECO2_SPARE_MAP) ECO_MAP=$(ECO2_MAP) ECO_NETS=$(ECO2_NETS) \
	  $(RUN_LAYOUT) flow/eco2.tcl > $(LOGS)/eco2.log 2>&1 || { tail -40 $(LOGS)/eco2.log; exit 1; }
	grep -E "^eco2: " $(LOGS)/eco2.log
$(eval $(call stamp,$(FINAL)/$(DESIGN),$(ECO2_START) $(ECO2_MAP) $(ECO2_NETS) $(ECO2_SPARE_MAP) flow/eco2.tcl $(FLOW) $(LAYOUT_HOOKS)))

$(FINAL)/$(DESIGN).odb $(FINAL)/$(DESIGN).v $(ECO2_FINAL_MAP): $(FINAL)/$(DESIGN).def ;

# The changed netlist is proven equal to the patched tree's synthesis, with the spare flops that became PEAK
# registers under the names that synthesis gave them in the proof's copy, and that synthesis to the RTL. Against
# the RTL at once, with or without those names, the checker found no relation between the registers (run r39).
equivalence: $(FINAL)/$(DESIGN).v $(NETLIST) $(EQUIVALENCE_SCRIPT) scripts/eco2_register_names.py
	mkdir -p $(LOGS)
	$(RUN_EQUIVALENCE) $(BUILD)/equivalence_synthesis $(NETLIST) $(BUILD)/synth/stages $(RTL) > $(LOGS)/equivalence_synthesis.log 2>&1 || { tail -20 $(LOGS)/equivalence_synthesis.log; exit 1; }
	tail -1 $(LOGS)/equivalence_synthesis.log
	python3 scripts/eco2_register_names.py $(ECO2_FINAL_MAP) $(NETLIST) $(BUILD)/equivalence_registers.txt
	EQUIVALENCE_RENAMES=$(BUILD)/equivalence_registers.txt $(RUN_EQUIVALENCE) $(BUILD)/equivalence $(FINAL)/$(DESIGN).v $(BUILD)/synth/stages $(NETLIST) \
	  > $(LOGS)/equivalence.log 2>&1 || { tail -20 $(LOGS)/equivalence.log; exit 1; }
	tail -1 $(LOGS)/equivalence.log

else
ECO2_BUILD := build/$(ECO2_LEVEL)
ECO2_TREE := $(ECO2_BUILD)/tree
ECO2_PATCHES := $(FAST_PATCHES) eco/peak.patch
ECO2_MAKE = $(MAKE) --no-print-directory LEVEL=$(ECO2_LEVEL)

.PHONY: eco2-tree

# the patched copy, and its design description with every source path leading into the copy
eco2-tree: $(ECO2_BUILD)/design.json

$(ECO2_BUILD)/design.json: $(ECO2_BUILD)/design.inputs
	rm -rf $(ECO2_TREE)
	mkdir -p $(ECO2_TREE)
	cp --parents $(UNITS_COPIED) $(ECO2_TREE)
	for patch in $(ECO2_PATCHES); do patch -p1 -s -d $(ECO2_TREE) < $$patch || exit 1; done
	sed -E -e 's#"(rtl|tb)/#"$(ECO2_TREE)/\1/#' -e 's#^( *"\+test=[^"]*)"#\1 +power_units=3"#' $(ECO2_TREE)/design.json > $@
	grep -c "+power_units=3" $@
$(eval $(call stamp,$(ECO2_BUILD)/design,$(UNITS_COPIED) $(ECO2_PATCHES)))

# The change starts from release 2.3's final database, which release 2.3's own flow builds first. The mapping of
# the patch and its map check need neither.
ECO2_NO_START := eco2-tree eco2-synth eco2-patch eco2-map eco2-map-check eco2-test-map-check eco2-xcheck

eco2-%: $(ECO2_BUILD)/design.json
	$(if $(filter eco2-$*,$(ECO2_NO_START)),,$(SPARES_MAKE) final)
	$(ECO2_MAKE) $*

all: eco2-gds eco2-equivalence

# the views, sign-off, own checks (the spare and ECO map checks and the abstract against release 2.3's among
# them) and worst paths of release 2.4, and the proof of its final netlist, which make signoff runs after release
# 2.3's
SIGNOFF_CHECKS += eco2-signoff
.PHONY: eco2-signoff

eco2-signoff: $(ECO2_BUILD)/design.json
	$(SPARES_MAKE) final
	$(ECO2_MAKE) synth
	$(ECO2_MAKE) signoff; status=$$?; $(ECO2_MAKE) equivalence || status=1; exit $$status

# continuous integration: release 2.4's lock, description, testbench and mutants, the mapping of the patch onto
# release 2.3's spares with the ECO map check and its broken cases, the four-state check with PEAK, and the early
# sign-off of the patched tree's synthesized netlist, none of which needs a layout
CI_STEPS += ci-eco2
.PHONY: ci-eco2

ci-eco2: $(ECO2_BUILD)/design.json
	signoff run signoff/$(ECO2_LEVEL).toml --only lock,design,bench,mutants -j 8 --out $(CI_OUT)/ci-eco2
	$(ECO2_MAKE) map-check test-map-check xcheck synth
	signoff run signoff/$(ECO2_LEVEL).toml --early $(ECO2_BUILD)/synth/$(DESIGN).v -j 8 --out $(CI_OUT)/ci-early-eco2
endif
