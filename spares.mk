# Release 2.3, release 2.2 with spare-cell clusters in its base layers: release 2.2's patched tree, description
# and synthesis, read through links in its build folder, placed and routed again by the same flow with the
# clusters added after global placement (flow/spares.tcl)
SPARES_LEVEL := seosan_mtb_spares
SPARES_BUILD := build/$(SPARES_LEVEL)
SPARES_MAKE = $(MAKE) --no-print-directory LEVEL=$(SPARES_LEVEL)

.PHONY: spares-tree

# links to release 2.2's tree, its description and its synthesis folder
spares-tree: $(SPARES_BUILD)/design.json

$(SPARES_BUILD)/design.json: $(FAST_BUILD)/design.json
	mkdir -p $(SPARES_BUILD)
	ln -sfn ../$(FAST_LEVEL)/tree $(SPARES_BUILD)/tree
	ln -sfn ../$(FAST_LEVEL)/synth $(SPARES_BUILD)/synth
	ln -sfn ../$(FAST_LEVEL)/design.json $@

# any target of the flow or its checks on release 2.3, such as spares-place or spares-spare-check
spares-%: $(SPARES_BUILD)/design.json
	$(SPARES_MAKE) $*

all: spares-gds spares-equivalence

# the views, sign-off, own checks (the spare check and the abstract against release 2.2's among them) and worst
# paths of release 2.3, which make signoff runs after release 2.2's
SIGNOFF_CHECKS += spares-signoff

# continuous integration: release 2.3's design and bench checks only where its inputs differ from release 2.2's,
# which ci-fast checks (the comparison prints each input's hash, and the broken case compares release 2.1's
# inputs, which must differ); its flow through global placement with the spare insertion, the floorplan, spare
# and scan checks with their broken cases on that placement, the proof of its placed netlist, and its early
# sign-off, which holds its lock check
CI_STEPS += ci-spares
.PHONY: ci-spares test-same-inputs
SPARES_CI_PLACED = SPARE_DB=$(SPARES_BUILD)/5_global_place.odb SCAN_NETLIST=$(SPARES_BUILD)/5_global_place.v

ci-spares: $(SPARES_BUILD)/design.json
	$(MAKE) --no-print-directory test-same-inputs
	if python3 scripts/same_inputs.py signoff/$(FAST_LEVEL).toml signoff/$(SPARES_LEVEL).toml; then \
	  echo "design and bench inputs equal release 2.2's, whose checks ci-fast runs"; \
	else signoff run signoff/$(SPARES_LEVEL).toml --only design,bench -j 8 --out $(CI_OUT)/ci-spares-function; fi
	$(SPARES_MAKE) flow-ci
	$(SPARES_MAKE) spare-check test-spare-check scan-check test-scan-check $(SPARES_CI_PLACED)
	$(SPARES_MAKE) ci-early

# the comparison must fail on two configurations whose trees differ
test-same-inputs:
	@if python3 scripts/same_inputs.py signoff/$(POWER_LEVEL).toml signoff/$(FAST_LEVEL).toml > /dev/null; then \
	  echo "not detected: release 2.1's inputs against release 2.2's"; exit 1; fi; \
	echo "detected: release 2.1's inputs differ from release 2.2's"
