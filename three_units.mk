# Release 2.0, the derivative with three power units: release 1.1's tree with the unit count raised, built,
# checked and signed off by the same flow in its own folder
UNITS_LEVEL := seosan_mtb_three_units
UNITS_BUILD := build/$(UNITS_LEVEL)
UNITS_TREE := $(UNITS_BUILD)/tree
UNITS_PATCHES := eco/slots.patch three_units/power_units.patch
UNITS_COPIED := $(RTL_FILES) $(sort $(wildcard tb/* sim/*)) design.json
UNITS_MAKE = $(MAKE) --no-print-directory LEVEL=$(UNITS_LEVEL)

.PHONY: three-units-tree

# The patched copy, and its design description with every source path leading into the copy. Each bench run
# tells the testbench the unit count, which sets its slot length and throughput goals.
three-units-tree: $(UNITS_BUILD)/design.json

$(UNITS_BUILD)/design.json: $(UNITS_BUILD)/design.inputs
	rm -rf $(UNITS_TREE)
	mkdir -p $(UNITS_TREE)
	cp --parents $(UNITS_COPIED) $(UNITS_TREE)
	for patch in $(UNITS_PATCHES); do patch -p1 -s -d $(UNITS_TREE) < $$patch || exit 1; done
	sed -E -e 's#"(rtl|tb)/#"$(UNITS_TREE)/\1/#' -e 's#^( *"\+test=[^"]*)"#\1 +power_units=3"#' $(UNITS_TREE)/design.json > $@
	grep -c "+power_units=3" $@
$(eval $(call stamp,$(UNITS_BUILD)/design,$(UNITS_COPIED) $(UNITS_PATCHES)))

# any target of the flow or its checks on the derivative, such as three-units-place or three-units-check-floorplan
three-units-%: $(UNITS_BUILD)/design.json
	$(UNITS_MAKE) $*

all: three-units-gds three-units-equivalence

# The band and floorplan checks, told the derivative's three units, must fail on release 1.x's two-unit
# placement, and on that item.
.PHONY: test-unit-count
UNIT_COUNT_LOGS := $(CHECKS)/unit_count

test-unit-count: $(BUILD)/5_global_place.odb scripts/band_check.tcl scripts/check_floorplan.tcl
	mkdir -p $(UNIT_COUNT_LOGS)
	if LEVEL=$(UNITS_LEVEL) BAND_DB=$< $(RUN_CHECK) scripts/band_check.tcl > $(UNIT_COUNT_LOGS)/band.log 2>&1; then \
	  echo "not detected: band check told three units, on a two-unit placement"; exit 1; fi
	grep -m1 "^FAIL power_units " $(UNIT_COUNT_LOGS)/band.log
	if LEVEL=$(UNITS_LEVEL) PLACED_DB=$< FLOORPLAN_DEF=$(BUILD)/1_floorplan.def $(RUN_CHECK) scripts/check_floorplan.tcl \
	  > $(UNIT_COUNT_LOGS)/floorplan.log 2>&1; then echo "not detected: floorplan check told three units, on a two-unit placement"; exit 1; fi
	grep -m1 "^FAIL power_units " $(UNIT_COUNT_LOGS)/floorplan.log

# continuous integration: the derivative's description and testbench, its flow through global placement with
# the floorplan and scan check and the proof of its placed netlist, the two-unit cases of the unit count, and
# its early sign-off
CI_STEPS += ci-three-units
.PHONY: ci-three-units

ci-three-units: $(UNITS_BUILD)/design.json
	signoff run signoff/$(UNITS_LEVEL).toml --only lock,design,bench -j 8 --out $(CI_OUT)/ci-three-units
	$(UNITS_MAKE) flow-ci
	$(MAKE) --no-print-directory test-unit-count
	$(UNITS_MAKE) ci-early

# the derivative's views, sign-off, own checks and worst paths, which make signoff runs after release 1.1's
SIGNOFF_CHECKS += three-units-signoff
