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

# the four layouts and their sign-off configurations: base, ECO revision,
# four-engine derivative and its ECO revision
LAYOUTS := $(TOP) $(TOP)_eco $(TOP)_e4 $(TOP)_e4_eco
.PHONY: fills density-rules extra-rules extra-rules-check extra-rules-check-fault

# the filled GDS of each layout, which its configurations judge
fills: fill eco-fill e4-fill e4-eco-fill

# the kit's density rules on each filled layout, with the main rules, in
# configurations of their own (signoff/*_density.toml): TM2.c is their one
# pending row, since TopMetal2 is the chip's
DENSITY_RULES_OUT := $(BUILD)/density_rules
SIGNOFF_CORES ?= 4
# runs side by side: 2 alone, 1 beside the release runs, which need about
# 30 GB each
DENSITY_JOBS ?= 2
density-rules: fills
	@mkdir -p $(DENSITY_RULES_OUT)
	$(MAKE) -j $(DENSITY_JOBS) $(foreach layout,$(LAYOUTS),density-rules-$(layout))

density-rules-%:
	signoff run signoff/$*_density.toml --only drc --out $(DENSITY_RULES_OUT)/$* -j $(SIGNOFF_CORES) \
	    > $(DENSITY_RULES_OUT)/$*.log 2>&1 || { tail -20 $(DENSITY_RULES_OUT)/$*.log; exit 1; }
	@tail -1 $(DENSITY_RULES_OUT)/$*.log

# the kit's extra DRC rules, once on each final filled GDS
# (signoff/*_extra.toml), two at a time for memory; each result goes into
# runs/extra_rules.csv with the md5 of the GDS that it judged, and make
# signoff holds every rebuilt GDS to that md5 (make extra-rules-check)
EXTRA_RULES_OUT := $(BUILD)/extra_rules
EXTRA_RULES_CSV := runs/extra_rules.csv
extra-rules: fills
	@mkdir -p $(EXTRA_RULES_OUT)
	$(MAKE) -j 2 extra-rules-$(TOP) extra-rules-$(TOP)_e4
	$(MAKE) -j 2 extra-rules-$(TOP)_eco extra-rules-$(TOP)_e4_eco

extra-rules-%:
	@mkdir -p $(EXTRA_RULES_OUT)
	signoff run signoff/$*_extra.toml --only drc --out $(EXTRA_RULES_OUT)/$* -j $(SIGNOFF_CORES) \
	    > $(EXTRA_RULES_OUT)/$*.log 2>&1 || true
	@tail -3 $(EXTRA_RULES_OUT)/$*.log
	flock $(EXTRA_RULES_OUT)/record.lock python3 scripts/extra_rules.py record $(EXTRA_RULES_CSV) signoff/$*_extra.toml $(EXTRA_RULES_OUT)/$*

extra-rules-check: fills
	python3 scripts/extra_rules.py check $(EXTRA_RULES_CSV) $(foreach layout,$(LAYOUTS),signoff/$(layout)_extra.toml)

# the check must refuse a GDS whose md5 is not the judged one
extra-rules-check-fault: fill
	@mkdir -p $(EXTRA_RULES_OUT)
	@if python3 scripts/extra_rules.py check tests/cases/extra_rules/other_md5.csv signoff/$(TOP)_extra.toml \
	    > $(EXTRA_RULES_OUT)/fault.log 2>&1; then echo "extra_rules.py passed a GDS of another md5"; exit 1; fi
	@cat $(EXTRA_RULES_OUT)/fault.log
	@grep -q "^EXTRA RULES FAIL signoff/$(TOP)_extra.toml: build/pnr/fill/6_fill.gds has md5 .*, the extra rules judged 00000000000000000000000000000000" \
	    $(EXTRA_RULES_OUT)/fault.log || { echo "the md5 mismatch is not named"; exit 1; }

# the placed netlist proved equal to the RTL in two steps, as the
# derivative's: the synthesis netlist against the RTL, then the placed
# netlist against that netlist, register by register; the direct proof of
# the placed netlist against the RTL took 3,930 s (run record 21), the two
# steps 57 s (run record 22)
.PHONY: equivalence-placed
equivalence-placed:
	$(MAKE) equivalence EQ_DIR=$(BUILD)/equivalence_synth
	$(MAKE) equivalence-layout EQ_GOLDEN=$(SYNTH_NETLIST) EQ_ROUTED=$(BUILD)/pnr/3_place.v \
	    EQ_LAYOUT_DIR=$(BUILD)/equivalence_place_synth

# the release runs one after another; they compare their figures with
# runs/signoff.csv, which whole runs of their own write (make record-runs)
.PHONY: release-runs record-runs
release-runs:
	$(foreach layout,$(LAYOUTS),signoff run signoff/$(layout).toml --release &&) true

record-runs:
	$(foreach layout,$(LAYOUTS),signoff run signoff/$(layout).toml --record &&) true

# SIGNOFF_JOBS=1 runs them one after another, for a machine that has other
# runs on it
SIGNOFF_JOBS ?= 2
# both revisions, the four-engine derivative and its ECO revision from the RTL
# to the filled GDS, the release run of each sign-off and the density rules,
# then the project's own checks, the fill's timing bounds among them, and
# last the extra rules' checksums
signoff: $(BUILD)/pnr/6_final.gds sources eco e4 e4-eco fills
	$(if $(filter 1,$(SIGNOFF_JOBS)),$(MAKE) release-runs && $(MAKE) density-rules,$(MAKE) -j 2 release-runs density-rules DENSITY_JOBS=1)
	$(MAKE) check-floorplan check-floorplan-fault route-checks-fault scan-shift scan-shift-fault four-state four-state-fault
	$(MAKE) equivalence-placed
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
	$(MAKE) density e4-density eco-density e4-eco-density density-fault e4-eco-compare-masks-fill eco-compare-masks-fill
	$(MAKE) -j 2 fill-timing-modes e4-fill-timing-modes
	$(MAKE) -j 2 eco-fill-timing e4-eco-fill-timing
	$(MAKE) extra-rules-check extra-rules-check-fault

clean:
	rm -rf $(BUILD)/*
