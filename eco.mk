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

