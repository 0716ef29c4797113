# Release 2.1, release 2.0 with its power recovered: the three-unit tree with fine-grained clock gates, built,
# checked and signed off by the same flow in its own folder
POWER_LEVEL := seosan_mtb_low_power
POWER_BUILD := build/$(POWER_LEVEL)
POWER_TREE := $(POWER_BUILD)/tree
POWER_PATCHES := $(UNITS_PATCHES) low_power/clock_gates.patch
POWER_MAKE = $(MAKE) --no-print-directory LEVEL=$(POWER_LEVEL)

.PHONY: low-power-tree

# the patched copy, and its design description with every source path leading into the copy
low-power-tree: $(POWER_BUILD)/design.json

$(POWER_BUILD)/design.json: $(POWER_BUILD)/design.inputs
	rm -rf $(POWER_TREE)
	mkdir -p $(POWER_TREE)
	cp --parents $(UNITS_COPIED) $(POWER_TREE)
	for patch in $(POWER_PATCHES); do patch -p1 -s -d $(POWER_TREE) < $$patch || exit 1; done
	sed -E -e 's#"(rtl|tb)/#"$(POWER_TREE)/\1/#' -e 's#^( *"\+test=[^"]*)"#\1 +power_units=3"#' $(POWER_TREE)/design.json > $@
	grep -c "+power_units=3" $@
$(eval $(call stamp,$(POWER_BUILD)/design,$(UNITS_COPIED) $(POWER_PATCHES)))

# any target of the flow or its checks on release 2.1, such as low-power-place or low-power-check-floorplan
low-power-%: $(POWER_BUILD)/design.json
	$(POWER_MAKE) $*

all: low-power-gds low-power-equivalence

# continuous integration: the description and testbench of release 2.1, its flow through global placement with
# the floorplan and scan check and the proof of its placed netlist, and its early sign-off
CI_STEPS += ci-low-power
.PHONY: ci-low-power

ci-low-power: $(POWER_BUILD)/design.json
	signoff run signoff/$(POWER_LEVEL).toml --only lock,design,bench -j 8 --out $(CI_OUT)/ci-low-power
	$(POWER_MAKE) flow-ci
	$(POWER_MAKE) ci-early

# the views, sign-off, own checks and worst paths of release 2.1, which make signoff runs after release 2.0's
SIGNOFF_CHECKS += low-power-signoff
