# Release 2.2, the low-power slice at 1.2 GHz: release 2.1's tree with the level's own timing patch, built,
# checked and signed off by the same flow in its own folder at 833 ps
FAST_LEVEL := seosan_mtb_fast
FAST_BUILD := build/$(FAST_LEVEL)
FAST_TREE := $(FAST_BUILD)/tree
FAST_PATCHES := $(POWER_PATCHES) fast/critical_paths.patch
FAST_MAKE = $(MAKE) --no-print-directory LEVEL=$(FAST_LEVEL)

.PHONY: fast-tree

# the patched copy, and its design description with every source path leading into the copy
fast-tree: $(FAST_BUILD)/design.json

$(FAST_BUILD)/design.json: $(FAST_BUILD)/design.inputs
	rm -rf $(FAST_TREE)
	mkdir -p $(FAST_TREE)
	cp --parents $(UNITS_COPIED) $(FAST_TREE)
	for patch in $(FAST_PATCHES); do patch -p1 -s -d $(FAST_TREE) < $$patch || exit 1; done
	sed -E -e 's#"(rtl|tb)/#"$(FAST_TREE)/\1/#' -e 's#^( *"\+test=[^"]*)"#\1 +power_units=3"#' $(FAST_TREE)/design.json > $@
	grep -c "+power_units=3" $@
$(eval $(call stamp,$(FAST_BUILD)/design,$(UNITS_COPIED) $(FAST_PATCHES)))

# any target of the flow or its checks on release 2.2, such as fast-place or fast-check-floorplan
fast-%: $(FAST_BUILD)/design.json
	$(FAST_MAKE) $*

all: fast-gds fast-equivalence

# continuous integration: the description and testbench of release 2.2, its flow through global placement with
# the floorplan and scan check and the proof of its placed netlist, and its early sign-off
CI_STEPS += ci-fast
.PHONY: ci-fast

ci-fast: $(FAST_BUILD)/design.json
	signoff run signoff/$(FAST_LEVEL).toml --only lock,design,bench -j 8 --out $(CI_OUT)/ci-fast
	$(FAST_MAKE) flow-ci
	$(FAST_MAKE) ci-early

# the views, sign-off, own checks and worst paths of release 2.2, which make signoff runs after release 2.1's
SIGNOFF_CHECKS += fast-signoff
