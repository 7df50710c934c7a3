# salzburg_de: RTL to placed layout

BUILD := build
TOP := salzburg_de
ENGINES ?= 3
THREADS ?= 8
# the design description: the base's, or e4/design.json for the four-engine derivative
DESIGN ?= design.json

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['files']))" 2>/dev/null)

.PHONY: all check signoff synth floorplan place picture check-floorplan equivalence equivalence-layout equivalence-layout-fault bench model clean sources FORCE
all: gds

# content stamps: a stage reruns when the content of its inputs changes, not their dates
stamp = $(BUILD)/stamps/$(1).md5
define content_stamp
$(call stamp,$(1)): FORCE
	@mkdir -p $$(dir $$@)
	@new=$$$$(mktemp $$@.XXXXXX); md5sum $(2) > $$$$new && echo "$(3)" >> $$$$new && \
	    if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include eco/eco.mk
include e4/e4.mk
include scripts/spares.mk

model:
	python3 model/make_cases.py

check:
	THREADS=$(THREADS) bash scripts/check.sh

bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench

# both revisions, the four-engine derivative and its ECO revision from the RTL
# to GDS, the release run of each sign-off, then the project's own checks
signoff: $(BUILD)/pnr/6_final.gds sources eco e4 e4-eco
	signoff run signoff/$(TOP).toml --release
	signoff run signoff/$(TOP)_eco.toml --release
	signoff run signoff/$(TOP)_e4.toml --release
	signoff run signoff/$(TOP)_e4_eco.toml --release
	$(MAKE) check-floorplan check-floorplan-fault route-checks-fault scan-shift scan-shift-fault four-state four-state-fault
	$(MAKE) equivalence EQ_NETLIST=$(BUILD)/pnr/3_place.v EQ_DIR=$(BUILD)/equivalence_place
	$(MAKE) equivalence-layout equivalence-layout-fault
	$(MAKE) eco-model eco-equivalence eco-equivalence-fault eco-scan-shift compare-views compare-views-fault
	$(MAKE) e4-check-floorplan e4-check-floorplan-fault e4-route-checks-fault e4-scan-shift e4-scan-shift-fault \
	    e4-four-state e4-four-state-fault
	$(MAKE) e4-equivalence-placed
	$(MAKE) e4-equivalence-layout e4-equivalence-layout-fault
	$(MAKE) e4-design-check e4-design-check-fault e4-eco-design-check e4-eco-design-check-fault
	$(MAKE) e4-eco-spares-fault e4-eco-reference-fault e4-eco-equivalence e4-eco-equivalence-fault e4-eco-scan-shift \
	    e4-compare-views e4-compare-views-fault
	$(MAKE) e4-spare-map-check spare-map-fault e4-spare-reach-check spare-reach-fault e4-compare-masks compare-masks-fault
	$(MAKE) fill density e4-fill e4-density density-fault

clean:
	rm -rf $(BUILD)/*
