# four-engine derivative: the frozen RTL at four engines (e4/design.json
# defines SALZBURG_DE_ENGINES), built in build/e4 with the outline, grid and
# settings of flow/e4.mk; 'make e4-TARGET' makes any target of the flow or of
# the project's checks for the derivative, as 'make e4-gds' or 'make e4-scan-shift'
E4_BUILD := $(BUILD)/e4
E4_SETTINGS := VARIANT=e4 BUILD=$(E4_BUILD) ENGINES=4 DESIGN=e4/design.json

.PHONY: e4

e4-%:
	$(MAKE) $(E4_SETTINGS) $*

# the derivative from its RTL to GDS and feed points
e4: e4-gds e4-sources

# the derivative's design description is the base's with its define
E4_DEFINES := SALZBURG_DE_ENGINES=4
.PHONY: e4-design e4-design-check e4-design-check-fault

e4-design:
	python3 scripts/derive_design.py design.json e4/design.json $(E4_DEFINES)

e4-design-check:
	python3 scripts/derive_design.py --check design.json e4/design.json $(E4_DEFINES)

# the check must refuse a description that lost a bench run of the base's
e4-design-check-fault:
	@if python3 scripts/derive_design.py --check design.json tests/cases/design/e4_without_deal.json $(E4_DEFINES); then \
	    echo "derive_design passed a description without the deal run"; exit 1; \
	fi

# the derivative's ECO revision: the ECO's description with the same define
.PHONY: e4-eco-design e4-eco-design-check e4-eco-design-check-fault

e4-eco-design:
	python3 scripts/derive_design.py eco/design.json e4/eco_design.json $(E4_DEFINES)

e4-eco-design-check:
	python3 scripts/derive_design.py --check eco/design.json e4/eco_design.json $(E4_DEFINES)

# the check must refuse a description that lost the ECO's damping run
e4-eco-design-check-fault:
	@if python3 scripts/derive_design.py --check eco/design.json tests/cases/design/e4_eco_without_damping.json $(E4_DEFINES); then \
	    echo "derive_design passed a description without the damping run"; exit 1; \
	fi

# the derivative's placed netlist proved equal to the RTL in two steps, as the
# ECO revision's: its synthesis netlist against the RTL, then the placed
# netlist against that netlist, register by register, with the spare flops,
# which the synthesis netlist lacks, taken out of a copy of the placed one
# (their data inputs are tied and they reset to 0); the direct proof of
# the placed netlist against the RTL ended after 68 minutes without a verdict
.PHONY: e4-equivalence-placed
e4-equivalence-placed:
	$(MAKE) e4-equivalence EQ_DIR=$(E4_BUILD)/equivalence_synth
	$(MAKE) e4-equivalence-layout EQ_GOLDEN=$(E4_BUILD)/synth/salzburg_de.v EQ_ROUTED=$(E4_BUILD)/pnr/3_place.v EQ_SPARES=1 \
	    EQ_LAYOUT_DIR=$(E4_BUILD)/equivalence_place_synth
