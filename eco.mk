# ECO 1, register SLOTS: the RTL and testbench patch applied to a copy of the tree, the copy's netlist, and the
# change made on the routed database of release 1.0
ECO := $(DESIGN)_eco1
ECO_BUILD := build/$(ECO)
ECO_TREE := $(ECO_BUILD)/tree
ECO_PATCH := eco/slots.patch
ECO_NETLIST := $(ECO_BUILD)/synth/$(DESIGN).v
ECO_COPIED := $(RTL) $(sort $(wildcard tb/* sim/*)) design.json $(SDC) flow/settings.tcl tools/synth.tcl tools/flow.mk

.PHONY: eco1-tree eco1-synth

# the patched copy, and its design description with every source path leading into the copy
eco1-tree: $(ECO_BUILD)/design.json

$(ECO_BUILD)/design.json: $(ECO_BUILD)/design.inputs
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp --parents $(ECO_COPIED) $(ECO_TREE)
	patch -p1 -s -d $(ECO_TREE) < $(ECO_PATCH)
	sed -E 's#"(rtl|tb)/#"$(ECO_TREE)/\1/#' $(ECO_TREE)/design.json > $@
$(eval $(call stamp,$(ECO_BUILD)/design,$(ECO_COPIED) $(ECO_PATCH)))

# the copy synthesized with the same script
eco1-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_NETLIST).inputs $(ECO_BUILD)/design.json
	mkdir -p $(@D) $(ECO_BUILD)/logs
	cd $(ECO_TREE) && $(RUN_SYNTHESIS) $(abspath $(@D)) $(RTL) > $(abspath $(ECO_BUILD))/logs/synth.log 2>&1 || { tail -40 $(ECO_BUILD)/logs/synth.log; exit 1; }
	grep -E "^(cells|registers|area|worst slack) " $(ECO_BUILD)/logs/synth.log
$(eval $(call stamp,$(ECO_NETLIST),$(ECO_COPIED) $(ECO_PATCH)))

# the logic that the change adds in front of the registers of release 1.0, synthesized on its own
ECO_LOGIC := $(ECO_BUILD)/patch/slots_logic.v

$(ECO_LOGIC): $(ECO_LOGIC).inputs
	mkdir -p $(@D) $(ECO_BUILD)/logs
	$(RUN_PATCH_SYNTHESIS) $(@D) slots_logic eco/slots_logic.sv > $(ECO_BUILD)/logs/patch_synth.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/patch_synth.log; exit 1; }
	grep -E "^(cells|registers|area) " $(ECO_BUILD)/logs/patch_synth.log
$(eval $(call stamp,$(ECO_LOGIC),eco/slots_logic.sv tools/eco_synth.tcl flow/settings.tcl))

# the change on the final routed database of release 1.0, then its GDS
ECO_FINAL := $(ECO_BUILD)/final
.PHONY: eco1 eco1-gds

eco1: $(ECO_FINAL)/$(DESIGN).def

$(ECO_FINAL)/$(DESIGN).def: $(ECO_FINAL)/$(DESIGN).inputs
	mkdir -p $(ECO_BUILD)/logs
	ECO_DIR=$(ECO_BUILD) ECO_PATCH_NETLIST=$(ECO_LOGIC) $(RUN_LAYOUT) eco/slots.tcl > $(ECO_BUILD)/logs/eco1.log 2>&1 || { tail -40 $(ECO_BUILD)/logs/eco1.log; exit 1; }
	grep -E "^eco1: " $(ECO_BUILD)/logs/eco1.log
$(eval $(call stamp,$(ECO_FINAL)/$(DESIGN),$(FINAL)/$(DESIGN).def $(ECO_LOGIC) eco/slots.tcl $(FLOW) $(LAYOUT_HOOKS)))

eco1-gds: $(ECO_FINAL)/$(DESIGN).gds

$(ECO_FINAL)/$(DESIGN).gds: $(ECO_FINAL)/$(DESIGN).gds.inputs
	FINAL_DEF=$(ECO_FINAL)/$(DESIGN).def FINAL_GDS=$@ nice $(PYTHON_EXE) flow/stream.py > $(ECO_BUILD)/logs/stream.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/stream.log; exit 1; }
	tail -1 $(ECO_BUILD)/logs/stream.log
$(eval $(call stamp,$(ECO_FINAL)/$(DESIGN).gds,$(ECO_FINAL)/$(DESIGN).def flow/stream.py flow/settings.tcl))

# continuous integration: the patched copy's description and testbench, and its mutants, then the early sign-off
# of the patched copy's synthesized netlist, since release 1.1 has no placement of its own
CI_STEPS += ci-eco1
.PHONY: ci-eco1

ci-eco1: $(ECO_BUILD)/design.json
	signoff run signoff/$(ECO).toml --only lock,design,bench,mutants -j 8 --out $(CI_OUT)/ci-eco1
	$(MAKE) --no-print-directory eco1-synth
	signoff run signoff/$(ECO).toml --early $(ECO_NETLIST) -j 8 --out $(CI_OUT)/ci-early-eco1

# the ECO database's views, sign-off and own checks, which make signoff runs after release 1.0's
ECO_RTL = $(ECO_TREE)/rtl/mtb_pkg.sv $(filter-out $(ECO_TREE)/rtl/mtb_pkg.sv,$(sort $(wildcard $(ECO_TREE)/rtl/*.sv)))
ECO_SIGNOFF_OUT := build/signoff/$(ECO)
SIGNOFF_CHECKS += eco1-signoff
.PHONY: eco1-views eco1-own-checks eco1-signoff eco1-equivalence

all: eco1-gds eco1-equivalence

eco1-views: eco1-gds
	$(MAKE) --no-print-directory views VIEWS_LAYOUT=$(ECO_BUILD)

eco1-own-checks: eco1-views eco1-tree
	$(MAKE) --no-print-directory own-checks OWN_LAYOUT=$(ECO_BUILD) CHECKS=build/checks/$(ECO) OWN_RTL="$(ECO_RTL)"

eco1-signoff: eco1-views eco1-synth
	signoff run signoff/$(ECO).toml -j 8 $(SIGNOFF_OPTIONS) --out $(ECO_SIGNOFF_OUT); status=$$?; \
	$(MAKE) --no-print-directory eco1-own-checks || status=1; \
	$(MAKE) --no-print-directory eco1-equivalence || status=1; \
	$(MAKE) --no-print-directory worst-paths SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) FINAL=$(ECO_FINAL) REPORTS=$(ECO_BUILD)/reports \
	  LOGS=$(ECO_BUILD)/logs || status=1; \
	exit $$status

# the changed database's netlist proved equal to the patched RTL
eco1-equivalence: $(ECO_FINAL)/$(DESIGN).def $(ECO_NETLIST) $(EQUIVALENCE_SCRIPT)
	$(RUN_EQUIVALENCE) $(ECO_BUILD)/equivalence $(ECO_FINAL)/$(DESIGN).v $(ECO_BUILD)/synth/stages $(ECO_RTL) \
	  > $(ECO_BUILD)/logs/equivalence.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/equivalence.log; exit 1; }
	tail -1 $(ECO_BUILD)/logs/equivalence.log

# the changed part of the layout for the documents
.PHONY: eco1-picture
eco1-picture: doc/layout_eco1.png

doc/layout_eco1.png: $(ECO_FINAL)/$(DESIGN).def eco/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ $(RUN_PICTURE) eco/picture.tcl > $(ECO_BUILD)/logs/picture.log 2>&1
