# Release 2.5, ECO 3 on release 2.4's routed database: a fifth bit for each context's count of compressions in
# flight, so that an aborted subtree frees its level-buffer half only once nothing of it is in flight, made by
# reconnecting spare cells that release 2.4 leaves free and rerouting the nets that the change touches. The patched
# tree is release 2.4's with eco/inflight.patch; its synthesis is the sign-off's reference netlist, and the layout
# is release 2.4's final database changed by flow/eco3.tcl (Makefile, level seosan_mtb_eco3).
ECO3_LEVEL := seosan_mtb_eco3
ifeq ($(LEVEL),seosan_mtb_eco3)
include tools/eco.mk

# The tools read release 2.3's settings, whose level row, outline and flow settings releases 2.4 and 2.5 keep.
unexport LEVEL
SETTINGS_LEVEL := env LEVEL=seosan_mtb_spares
RUN_LAYOUT := $(SETTINGS_LEVEL) $(RUN_LAYOUT)
RUN_CHECK := $(SETTINGS_LEVEL) $(RUN_CHECK)
RUN_OPEN_CHECK := $(SETTINGS_LEVEL) $(RUN_OPEN_CHECK)
RUN_SYNTHESIS := $(SETTINGS_LEVEL) $(RUN_SYNTHESIS)
RUN_EQUIVALENCE := $(SETTINGS_LEVEL) $(RUN_EQUIVALENCE)
RUN_SPARE_SYNTHESIS := $(SETTINGS_LEVEL) $(RUN_SPARE_SYNTHESIS)

ECO3_START := build/seosan_mtb_eco2/final/$(DESIGN).odb
ECO3_NETS := doc/eco3_nets.csv
ECO3_SPARE_MAP := doc/spare_map_spares.csv
ECO3_USED := doc/eco2_map.csv
ECO3_PATCH := $(BUILD)/patch/inflight_logic.v
ECO3_MAP := $(BUILD)/eco3_map.csv
ECO3_FINAL_MAP := $(BUILD)/eco3_map_final.csv
RUN_PICTURE := PICTURE_USED_SPARES=$(ECO3_USED) PICTURE_NEW_SPARES=$(ECO3_FINAL_MAP) $(SETTINGS_LEVEL) $(RUN_PICTURE)
SLOW_LIBRARIES = $$(echo 'source flow/settings.tcl; puts [join $$slow_libs]' | $(SETTINGS_LEVEL) tclsh)

.PHONY: trace patch map map-check test-map-check

# Synthesis keeps register names but not net names, so the nets are found by their function and held to the
# committed list before any layout work, and the spares that release 2.4 uses to its committed map.
trace: $(BUILD)/trace/nets.csv

$(BUILD)/trace/nets.csv: $(BUILD)/trace/nets.inputs
	diff $(ECO3_USED) build/seosan_mtb_eco2/eco2_map_final.csv || { echo "release 2.4's final map differs from $(ECO3_USED)"; exit 1; }
	mkdir -p $(@D) $(LOGS)
	DUMP_DB=$(ECO3_START) DUMP_FILE=$(@D)/netlist.txt $(RUN_CHECK) scripts/netlist_dump.tcl > $(LOGS)/trace.log 2>&1 || { tail -5 $(LOGS)/trace.log; exit 1; }
	python3 scripts/eco3_trace.py $(@D)/netlist.txt $@.new $(@D)/report.txt $(SLOW_LIBRARIES) >> $(LOGS)/trace.log 2>&1 || { tail -5 $(LOGS)/trace.log; exit 1; }
	cat $(@D)/report.txt
	diff $(ECO3_NETS) $@.new || { echo "the nets traced on release 2.4 differ from $(ECO3_NETS)"; exit 1; }
	mv $@.new $@
$(eval $(call stamp,$(BUILD)/trace/nets,$(ECO3_START) build/seosan_mtb_eco2/eco2_map_final.csv $(ECO3_USED) scripts/netlist_dump.tcl scripts/eco3_trace.py scripts/eco2_trace.py $(ECO3_NETS)))

# The patch logic is mapped onto the spare types alone, without AND2 and OR2: each cluster has one of each
# against two NAND2, NOR2 and INV, and ECO 2 left 35,369 sites farther than 20 um from a free AND2.
ECO3_AVOID := and2 or2
patch: $(ECO3_PATCH)

$(ECO3_PATCH): $(ECO3_PATCH).inputs
	mkdir -p $(@D) $(LOGS)
	SPARE_AVOID="$(ECO3_AVOID)" $(RUN_SPARE_SYNTHESIS) $(@D) inflight_logic eco/inflight_logic.sdc eco/inflight_logic.sv > $(LOGS)/patch_synth.log 2>&1 || { tail -20 $(LOGS)/patch_synth.log; exit 1; }
	grep -E "^(cells|area|worst slack) " $(LOGS)/patch_synth.log
$(eval $(call stamp,$(ECO3_PATCH),eco/inflight_logic.sv eco/inflight_logic.sdc tools/spare_synth.tcl flow/settings.tcl eco3.mk))

# each mapped gate on a spare of its type that release 2.4 leaves free, and the fifth-bit registers on free spare
# flops on clk
map: $(ECO3_MAP)

$(ECO3_MAP): $(ECO3_PATCH) $(ECO3_NETS) $(ECO3_SPARE_MAP) $(ECO3_USED) scripts/eco3_map.py scripts/eco2_map.py
	python3 scripts/eco3_map.py $(ECO3_PATCH) $(ECO3_NETS) $(ECO3_SPARE_MAP) $(ECO3_USED) $@.new
	mv $@.new $@

# the map of the final layout, with its hold buffers, once it exists
MAP_CHECKED = $(if $(wildcard $(ECO3_FINAL_MAP)),$(ECO3_FINAL_MAP),$(ECO3_MAP))
MAP_CHECK = python3 scripts/eco3_map_check.py $(1) $(ECO3_PATCH) $(ECO3_SPARE_MAP) $(ECO3_USED)

map-check: $(ECO3_MAP) $(ECO3_USED) scripts/eco3_map_check.py
	mkdir -p $(CHECKS)
	$(call MAP_CHECK,$(MAP_CHECKED)) > $(CHECKS)/map.log 2>&1; status=$$?; cat $(CHECKS)/map.log; exit $$status

test-map-check: $(ECO3_MAP) $(ECO3_USED) scripts/eco3_map_check.py
	@for case in tests/cases/eco3_map_check/*.csv; do \
	  expected=$$(sed -n '1s/^# fails: //p' $$case); \
	  log=$(CHECKS)/map_cases/$$(basename $$case .csv).log; mkdir -p $$(dirname $$log); \
	  if CHECK_MUTATION=$$case $(call MAP_CHECK,$(MAP_CHECKED)) > $$log 2>&1; then echo "not detected: $$case"; exit 1; fi; \
	  grep -q "^FAIL $$expected " $$log || { echo "failed otherwise than on $$expected: $$case"; exit 1; }; \
	  echo "detected: $$case ($$(grep -m1 "^FAIL $$expected " $$log | tr -s ' '))"; \
	done

# the change on release 2.4's final database, then the final views; no placement step runs
$(FINAL)/$(DESIGN).def: $(FINAL)/$(DESIGN).inputs $(BUILD)/trace/nets.csv
	mkdir -p $(@D) $(LOGS)
	ECO_DIR=$(BUILD) ECO_START=$(ECO3_START) SPARE_MAP=$(ECO3_SPARE_MAP) USED_MAP=$(ECO3_USED) ECO_MAP=$(ECO3_MAP) \
	  ECO_NETS=$(ECO3_NETS) $(RUN_LAYOUT) flow/eco3.tcl > $(LOGS)/eco3.log 2>&1 || { tail -40 $(LOGS)/eco3.log; exit 1; }
	grep -E "^eco3: " $(LOGS)/eco3.log
$(eval $(call stamp,$(FINAL)/$(DESIGN),$(ECO3_START) $(ECO3_MAP) $(ECO3_NETS) $(ECO3_SPARE_MAP) $(ECO3_USED) flow/eco3.tcl $(FLOW) $(LAYOUT_HOOKS)))

$(FINAL)/$(DESIGN).odb $(FINAL)/$(DESIGN).v $(ECO3_FINAL_MAP): $(FINAL)/$(DESIGN).def ;

# every spare that releases 2.4 and 2.5 use, for the spare check and the picture
$(BUILD)/used_spares.csv: $(ECO3_USED) $(ECO3_FINAL_MAP)
	{ echo "# spares used by releases 2.4 and 2.5, from $(ECO3_USED) and $(ECO3_FINAL_MAP)"; \
	  grep -h -v -e "^#" -e "^spare," $(ECO3_USED) $(ECO3_FINAL_MAP) | sed '1i spare,type,cell,x_um,y_um,patch_cell,pins'; } > $@

# The changed netlist is proven equal to the patched tree's synthesis, with the spare flops that became the
# fifth-bit registers under the names that synthesis gave them in the proof's copy, and that synthesis to the RTL,
# as for release 2.4.
equivalence: $(FINAL)/$(DESIGN).v $(NETLIST) $(EQUIVALENCE_SCRIPT) scripts/eco2_register_names.py
	mkdir -p $(LOGS)
	$(RUN_EQUIVALENCE) $(BUILD)/equivalence_synthesis $(NETLIST) $(BUILD)/synth/stages $(RTL) > $(LOGS)/equivalence_synthesis.log 2>&1 || { tail -20 $(LOGS)/equivalence_synthesis.log; exit 1; }
	tail -1 $(LOGS)/equivalence_synthesis.log
	python3 scripts/eco2_register_names.py $(BUILD)/used_spares.csv $(NETLIST) $(BUILD)/equivalence_registers.txt
	EQUIVALENCE_RENAMES=$(BUILD)/equivalence_registers.txt $(RUN_EQUIVALENCE) $(BUILD)/equivalence $(FINAL)/$(DESIGN).v $(BUILD)/synth/stages $(NETLIST) \
	  > $(LOGS)/equivalence.log 2>&1 || { tail -20 $(LOGS)/equivalence.log; exit 1; }
	tail -1 $(LOGS)/equivalence.log

else
ECO3_BUILD := build/$(ECO3_LEVEL)
ECO3_TREE := $(ECO3_BUILD)/tree
ECO3_PATCHES := $(ECO2_PATCHES) eco/inflight.patch
ECO3_MAKE = $(MAKE) --no-print-directory LEVEL=$(ECO3_LEVEL)

.PHONY: eco3-tree

# the patched copy, and its design description with every source path leading into the copy
eco3-tree: $(ECO3_BUILD)/design.json

$(ECO3_BUILD)/design.json: $(ECO3_BUILD)/design.inputs
	rm -rf $(ECO3_TREE)
	mkdir -p $(ECO3_TREE)
	cp --parents $(UNITS_COPIED) $(ECO3_TREE)
	for patch in $(ECO3_PATCHES); do patch -p1 -s -d $(ECO3_TREE) < $$patch || exit 1; done
	sed -E -e 's#"(rtl|tb)/#"$(ECO3_TREE)/\1/#' -e 's#^( *"\+test=[^"]*)"#\1 +power_units=3"#' $(ECO3_TREE)/design.json > $@
	grep -c "+power_units=3" $@
$(eval $(call stamp,$(ECO3_BUILD)/design,$(UNITS_COPIED) $(ECO3_PATCHES)))

# The change starts from release 2.4's final database, which release 2.4's own rules build first. The mapping of
# the patch, its map check and the four-state check need no layout.
ECO3_NO_START := eco3-tree eco3-synth eco3-patch eco3-map eco3-map-check eco3-test-map-check eco3-xcheck

eco3-%: $(ECO3_BUILD)/design.json
	$(if $(filter eco3-$*,$(ECO3_NO_START)),,$(MAKE) --no-print-directory eco2-final)
	$(ECO3_MAKE) $*

all: eco3-gds eco3-equivalence

# the views, sign-off, own checks (the spare and ECO map checks and the abstract against release 2.4's among
# them) and worst paths of release 2.5, and the proof of its final netlist, which make signoff runs after release
# 2.4's
SIGNOFF_CHECKS += eco3-signoff
.PHONY: eco3-signoff

eco3-signoff: $(ECO3_BUILD)/design.json
	$(MAKE) --no-print-directory eco2-final eco2-views
	$(ECO3_MAKE) synth
	$(ECO3_MAKE) signoff; status=$$?; $(ECO3_MAKE) equivalence || status=1; exit $$status

# continuous integration: release 2.5's lock, description, testbench and mutants, the mapping of the patch onto the
# spares that release 2.4 leaves free with the ECO map check and its broken cases, the four-state check, and the
# early sign-off of the patched tree's synthesized netlist, none of which needs a layout
CI_STEPS += ci-eco3
.PHONY: ci-eco3

ci-eco3: $(ECO3_BUILD)/design.json
	signoff run signoff/$(ECO3_LEVEL).toml --only lock,design,bench,mutants -j 8 --out $(CI_OUT)/ci-eco3
	$(ECO3_MAKE) map-check test-map-check xcheck synth
	signoff run signoff/$(ECO3_LEVEL).toml --early $(ECO3_BUILD)/synth/$(DESIGN).v -j 8 --out $(CI_OUT)/ci-early-eco3
endif
