# ECO revision: the frozen sources copied to build/eco/src, then the patches in eco/ applied there
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SYNTH_DIR := $(ECO_DIR)/synth

.PHONY: eco eco-sources eco-synth eco-layout eco-scan-shift eco-equivalence eco-equivalence-fault eco-views compare-views compare-views-fault hand-off

$(eval $(call content_stamp,eco_sources,$(ECO_PATCHES) $(RTL_FILES) $(wildcard model/*.py) $(wildcard tb/*.sv),))

$(ECO_SRC)/applied: $(call stamp,eco_sources)
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl model tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@touch $@

eco-sources: $(ECO_SRC)/applied

# synthesis of the patched RTL, the reference of the ECO netlist's equivalence
eco-synth: $(ECO_SRC)/applied
	$(MAKE) synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"

# the reference netlist of the ECO revision's proofs and sign-off: by
# default the patched RTL's synthesis netlist; with ECO_PATCHED_REFERENCE
# set, the frozen RTL's synthesis netlist with the changed registers' cones
# taken from the patched RTL's (scripts/patch_netlist.py), so that the
# unchanged logic keeps the structure of the netlist that the layout was
# made from; it is rewritten only when its content changes
ECO_PATCHED_REFERENCE ?=
ECO_REFERENCE_DIR := $(ECO_DIR)/reference
ECO_REFERENCE = $(if $(ECO_PATCHED_REFERENCE),$(ECO_REFERENCE_DIR)/$(TOP).v,$(ECO_SYNTH_DIR)/$(TOP).v)
# the synthesis whose intermediate netlists guide the proof against the RTL:
# the one that most of the reference comes from
ECO_HINTS_DIR = $(if $(ECO_PATCHED_REFERENCE),$(SYNTH_DIR),$(ECO_SYNTH_DIR))
.PHONY: eco-reference

eco-reference: eco-synth $(if $(ECO_PATCHED_REFERENCE),synth)
ifneq ($(ECO_PATCHED_REFERENCE),)
	@mkdir -p $(ECO_REFERENCE_DIR)
	python3 scripts/patch_netlist.py $(SYNTH_NETLIST) $(ECO_SYNTH_DIR)/$(TOP).v eco/changed_registers.txt \
	    $(ECO_REFERENCE_DIR)/patched.v $(SLOW_LIB_FILES) > $(ECO_REFERENCE_DIR)/patch.log
	@cat $(ECO_REFERENCE_DIR)/patch.log
	@cmp -s $(ECO_REFERENCE_DIR)/patched.v $(ECO_REFERENCE) || cp $(ECO_REFERENCE_DIR)/patched.v $(ECO_REFERENCE)
endif

# the patch script must stop on a list that leaves out a register whose
# cone a new register feeds (the lag update's subtraction)
.PHONY: eco-reference-fault
eco-reference-fault: eco-synth synth
	@mkdir -p $(ECO_REFERENCE_DIR)/fault
	@if python3 scripts/patch_netlist.py $(SYNTH_NETLIST) $(ECO_SYNTH_DIR)/$(TOP).v tests/cases/eco/changed_registers_short.txt \
	    $(ECO_REFERENCE_DIR)/fault/patched.v $(SLOW_LIB_FILES) > $(ECO_REFERENCE_DIR)/fault/patch.log 2>&1; then \
	    echo "patch_netlist passed a list without the lag update's subtraction"; exit 1; \
	fi
	@cat $(ECO_REFERENCE_DIR)/fault/patch.log
	@grep -q "step_flip.*reaches .*u_lag_update.moved.*which is not in the list" $(ECO_REFERENCE_DIR)/fault/patch.log \
	    || { echo "the missing register is not named"; exit 1; }

# layout ECO on the base's final routed database
ECO_PNR_DIR := $(ECO_DIR)/pnr
ECO_SCRIPT ?= flow/eco.tcl
export ECO_MAX_FANOUT := 8
export ECO_FILL_REACH := 40
# flow/eco.tcl: a register of the identity decode farther than this from the
# new cells (um) drives the decode through a buffer beside it, for which the
# filler within the second distance of the register is taken out
export ECO_DECODE_REACH := 40
export ECO_DECODE_CLEAR := 5
# clock leaves with room are searched at these distances from the new cells, in um
export ECO_CLOCK_REACH := 60 120 240 400

$(eval $(call content_stamp,eco_layout,$(PNR_SDC) flow/setup.tcl flow/extract.tcl $(ECO_SCRIPT) $(ECO_ROUTE_SCRIPT) $(ECO_FINISH_SCRIPT) $(if $(ECO_ROUTE_SCRIPT),flow/hold_nets.py flow/spare_access.py) flow/route_checks.tcl,$(ECO_MAX_FANOUT) $(ECO_FILL_REACH) $(ECO_CLOCK_REACH) $(ROUTING_LAYER_ADJUSTMENTS) $(FILL_CELLS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ECO_ROUTING_LAYERS) $(ECO_RELEASE_REACH) $(ECO_EMPTY_ISLAND) $(if $(filter flow/eco.tcl,$(ECO_SCRIPT)),$(ECO_DECODE_REACH) $(ECO_DECODE_CLEAR))))

$(ECO_PNR_DIR)/6_final.odb $(ECO_PNR_DIR)/6_final.def $(ECO_PNR_DIR)/6_final.v &: $(PNR_DIR)/6_final.odb $(call stamp,eco_layout)
	@mkdir -p $(ECO_PNR_DIR)/logs $(ECO_PNR_DIR)/reports
	$(if $(PNR),,$(error PNR is not set: tools/tools.mk names the router))
	@rm -f $(ECO_PNR_DIR)/6_*
	$(if $(ECO_ROUTE_SCRIPT),python3 flow/spare_access.py $(TECH_LEF) $(SC_LEF) $(PNR_DIR)/6_final.def $(ECO_ROUTING_LAYERS) \
	    $(ECO_PNR_DIR)/6_0_covered.txt > $(ECO_PNR_DIR)/logs/eco_access.log)
	ECO_BASE=$(PNR_DIR) RESULTS_DIR=$(ECO_PNR_DIR) $(if $(ECO_ROUTE_SCRIPT),ECO_COVERED_SPARES=$(ECO_PNR_DIR)/6_0_covered.txt) \
	    $(PNR) $(ECO_SCRIPT) > $(ECO_PNR_DIR)/logs/eco.log 2>&1 || \
	    { rm -f $(ECO_PNR_DIR)/6_final.odb $(ECO_PNR_DIR)/6_final.def; tail -30 $(ECO_PNR_DIR)/logs/eco.log; exit 1; }
	$(if $(ECO_ROUTE_SCRIPT),$(call eco_held_route))
	@grep -h -E "^(spare_access|engine|identity|branch|island|spares used|antenna|ECO cells|nets rerouted|hold_nets|router violations|unrouted|extracted|new paths|routed layout)" \
	    $(ECO_PNR_DIR)/logs/eco*.log

# the metal-only ECO's changed nets routed with every other net held, and
# their wiring spliced into the patched layout
define eco_held_route
python3 flow/hold_nets.py special $(TECH_LEF) $(SC_LEF) $(ECO_PNR_DIR)/6_1_patched.def $(ECO_PNR_DIR)/6_1_changed.txt \
	    $(ECO_ROUTING_LAYERS) $(ECO_RELEASE_REACH) $(ECO_PNR_DIR)/6_2_scratch.def $(ECO_PNR_DIR)/6_2_rerouted.txt > $(ECO_PNR_DIR)/logs/eco_hold.log
	RESULTS_DIR=$(ECO_PNR_DIR) $(PNR) $(ECO_ROUTE_SCRIPT) > $(ECO_PNR_DIR)/logs/eco_route.log 2>&1 || \
	    { tail -30 $(ECO_PNR_DIR)/logs/eco_route.log; exit 1; }
	python3 flow/hold_nets.py splice $(ECO_PNR_DIR)/6_1_patched.def $(ECO_PNR_DIR)/6_3_routed.def $(ECO_PNR_DIR)/6_2_rerouted.txt \
	    $(ECO_PNR_DIR)/6_4_spliced.def >> $(ECO_PNR_DIR)/logs/eco_hold.log
	RESULTS_DIR=$(ECO_PNR_DIR) $(PNR) $(ECO_FINISH_SCRIPT) > $(ECO_PNR_DIR)/logs/eco_finish.log 2>&1 || \
	    { rm -f $(ECO_PNR_DIR)/6_final.odb $(ECO_PNR_DIR)/6_final.def; tail -30 $(ECO_PNR_DIR)/logs/eco_finish.log; exit 1; }
endef

$(ECO_PNR_DIR)/6_final.gds: $(ECO_PNR_DIR)/6_final.def $(call stamp,pnr_gds)
	klayout -zz -rd def_file=$< -rd gds_file=$@ -rd top=$(TOP) -r flow/gds.py > $(ECO_PNR_DIR)/logs/6_gds.log 2>&1 \
	    || { rm -f $@; tail -20 $(ECO_PNR_DIR)/logs/6_gds.log; exit 1; }

eco-layout: $(ECO_PNR_DIR)/6_final.gds $(ECO_PNR_DIR)/$(TOP).sources.toml

# a change of metal alone takes every cell from the spares: the script must
# stop, and add no cell, when an island lacks one
.PHONY: eco-spares-fault
ECO_FAULT_DIR := $(ECO_DIR)/fault_spares
eco-spares-fault: $(PNR_DIR)/6_final.odb
	@rm -rf $(ECO_FAULT_DIR) && mkdir -p $(ECO_FAULT_DIR)/reports
	@if ECO_BASE=$(PNR_DIR) RESULTS_DIR=$(ECO_FAULT_DIR) ECO_EMPTY_ISLAND="e0_lag sg13g2_mux2_1" \
	    $(PNR) $(ECO_SCRIPT) > $(ECO_FAULT_DIR)/eco.log 2>&1; then \
	    echo "the ECO went on without the island's multiplexers"; exit 1; \
	fi
	@grep -h "island e0_lag has no free sg13g2_mux2_1" $(ECO_FAULT_DIR)/eco.log
	@test ! -e $(ECO_FAULT_DIR)/6_final.def || { echo "the failed ECO wrote a layout"; exit 1; }

# the grid is frozen, so these equal the base's feed points
$(ECO_PNR_DIR)/$(TOP).sources.toml: $(ECO_PNR_DIR)/6_final.def scripts/power_sources.py
	python3 scripts/power_sources.py $< $(STRAP_PITCH) $@

# the whole ECO revision: patched sources and their synthesis, then the layout
eco: eco-reference eco-layout

# scan shift through every chain of the ECO netlist, the new flops included
eco-scan-shift: $(ECO_PNR_DIR)/6_final.v
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO_PNR_DIR)/6_final.v SCAN_DIR=$(ECO_DIR)/eco_scan_shift

# the routed ECO netlist proved equal to the patched RTL in two steps: the
# reference netlist (eco-reference) against that RTL, then the routed ECO
# netlist against that netlist, register by register; a direct proof of the
# routed netlist against the RTL ran for over 37 minutes undecided. With
# ECO_SPLIT_REGISTERS set, the first step is split at the registers that the
# file names (equivalence-split), so that neither proof has to match the
# patched cones and the unchanged logic at once
ECO_SPLIT_REGISTERS ?=
ECO_SPLIT = EQ_NETLIST=$(ECO_REFERENCE) EQ_SPLIT_DIR=$(ECO_DIR)/eco_equivalence_split RTL_FILES="$(ECO_RTL_FILES)" \
    EQ_SPLIT_REGISTERS=$(ECO_SPLIT_REGISTERS) EQ_SPLIT_RECORDS="$(SYNTH_DIR)/registers.tsv $(ECO_SYNTH_DIR)/registers.tsv"

eco-equivalence: $(ECO_PNR_DIR)/6_final.v $(ECO_SRC)/applied eco-reference
ifneq ($(ECO_SPLIT_REGISTERS),)
	$(MAKE) equivalence-split $(ECO_SPLIT)
else
	$(MAKE) equivalence EQ_NETLIST=$(ECO_REFERENCE) EQ_DIR=$(ECO_DIR)/eco_equivalence_synth \
	    RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_HINTS_DIR)
endif
	$(MAKE) equivalence-layout EQ_GOLDEN=$(ECO_REFERENCE) EQ_ROUTED=$(ECO_PNR_DIR)/6_final.v $(ECO_EQ_SPARES) \
	    EQ_LAYOUT_DIR=$(ECO_DIR)/eco_equivalence_layout

# the second step must refuse the routed ECO netlist with one gate changed,
# and each part of a split first step a reference with one gate changed
eco-equivalence-fault: $(ECO_PNR_DIR)/6_final.v eco-reference
	$(MAKE) equivalence-layout-fault EQ_GOLDEN=$(ECO_REFERENCE) EQ_ROUTED=$(ECO_PNR_DIR)/6_final.v $(ECO_EQ_SPARES) \
	    EQ_LAYOUT_DIR=$(ECO_DIR)/eco_equivalence_layout
ifneq ($(ECO_SPLIT_REGISTERS),)
	$(MAKE) equivalence-split-fault $(ECO_SPLIT)
endif

# hand-off views of the ECO revision, and both revisions' pins and abstract held equal
ECO_VIEWS_DIR := $(ECO_PNR_DIR)/views

eco-views: $(ECO_PNR_DIR)/6_final.gds
	$(MAKE) views VIEW_SOURCE_DIR=$(ECO_PNR_DIR) VIEW_SPEF=$(ECO_PNR_DIR)/6_final.spef VIEWS_DIR=$(ECO_VIEWS_DIR)

compare-views: views eco-views
	python3 scripts/compare_views.py $(TOP) $(VIEWS_DIR) $(ECO_VIEWS_DIR)

# the comparison must refuse an ECO layout with one pin moved by a track
compare-views-fault: views eco-views
	@rm -rf $(ECO_DIR)/fault && mkdir -p $(ECO_DIR)/fault/views
	python3 tests/faults/moved_pin.py $(ECO_PNR_DIR)/6_final.def $(ECO_DIR)/fault/6_final.def
	python3 scripts/pin_order.py $(ECO_DIR)/fault/6_final.def $(ECO_DIR)/fault/views/$(TOP)_pins.csv
	@cp $(ECO_VIEWS_DIR)/$(TOP).lef $(ECO_DIR)/fault/views/
	@if python3 scripts/compare_views.py $(TOP) $(VIEWS_DIR) $(ECO_DIR)/fault/views > $(ECO_DIR)/fault/compare.log; then \
	    echo "compare_views passed a moved pin"; exit 1; \
	fi
	@grep "^FAIL" $(ECO_DIR)/fault/compare.log
	@grep -q "^FAIL  pin pass_out_data\[0\]" $(ECO_DIR)/fault/compare.log || { echo "pass_out_data[0] is not named"; exit 1; }

hand-off: compare-views compare-views-fault

# fill of the ECO revision, made from the base layout's fill
# (flow/fill_eco.tcl): the base's fill shapes stay where the ECO's wiring
# and its new, moved or resized cells leave them their room, so that the masks that the wiring does not change
# keep the base's fill, and the densities are checked again
ECO_FILL_DIR := $(ECO_PNR_DIR)/fill
.PHONY: eco-fill eco-density eco-fill-timing eco-compare-masks-fill
$(eval $(call content_stamp,eco_fill,flow/fill_eco.tcl scripts/def_net_changes.py scripts/fill_gds.py scripts/fill_activ.py $(FILL_WIDE_NETS),$(FILL_SIGNAL_SPACE) $(FILL_WIDE_SPACE) $(FILL_WIDE_CLOCKS)))

$(ECO_FILL_DIR)/6_fill.gds: $(call stamp,eco_fill) $(FILL_DIR)/6_fill.gds $(ECO_PNR_DIR)/6_final.odb $(ECO_PNR_DIR)/6_final.def \
    $(ECO_PNR_DIR)/6_final.gds flow/fill_eco.tcl scripts/def_net_changes.py scripts/fill_gds.py scripts/fill_activ.py
	@mkdir -p $(ECO_FILL_DIR)
	python3 scripts/def_net_changes.py --nets $(ECO_FILL_DIR)/changed_nets.txt --cells $(ECO_FILL_DIR)/changed_cells.txt \
	    $(PNR_DIR)/6_final.def $(ECO_PNR_DIR)/6_final.def > $(ECO_FILL_DIR)/changed_nets.log
	@head -2 $(ECO_FILL_DIR)/changed_nets.log
	FILL_INPUT=$(ECO_PNR_DIR)/6_final.odb FILL_GDS=$(ECO_PNR_DIR)/6_final.gds FILL_FROM=$(FILL_DIR)/6_fill.def \
	    FILL_CHANGED_NETS=$(ECO_FILL_DIR)/changed_nets.txt FILL_CHANGED_CELLS=$(ECO_FILL_DIR)/changed_cells.txt \
	    FILL_DIR=$(ECO_FILL_DIR) $(PNR) flow/fill_eco.tcl \
	    > $(ECO_FILL_DIR)/fill.log 2>&1 || { rm -f $@; tail -20 $(ECO_FILL_DIR)/fill.log; exit 1; }
	@grep -h "^fill:" $(ECO_FILL_DIR)/fill.log
	$(DENSITY_PYTHON) scripts/fill_activ.py $(ECO_FILL_DIR)/6_fill_metal.gds $@ --def $(ECO_PNR_DIR)/6_final.def --top $(TOP) \
	    $(foreach lef,$(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef)) > $(ECO_FILL_DIR)/fill_activ.log 2>&1 \
	    || { rm -f $@; tail -20 $(ECO_FILL_DIR)/fill_activ.log; exit 1; }
	@tail -3 $(ECO_FILL_DIR)/fill_activ.log

eco-fill: $(ECO_FILL_DIR)/6_fill.gds

# the ECO fill must stop on a changed cell that the layout lacks
.PHONY: eco-fill-fault
eco-fill-fault: $(ECO_FILL_DIR)/6_fill.gds
	@mkdir -p $(ECO_FILL_DIR)/fault
	@if FILL_INPUT=$(ECO_PNR_DIR)/6_final.odb FILL_GDS=$(ECO_PNR_DIR)/6_final.gds FILL_FROM=$(FILL_DIR)/6_fill.def \
	    FILL_CHANGED_NETS=$(ECO_FILL_DIR)/changed_nets.txt FILL_CHANGED_CELLS=tests/cases/eco/changed_cells_unknown.txt \
	    FILL_DIR=$(ECO_FILL_DIR)/fault $(PNR) flow/fill_eco.tcl > $(ECO_FILL_DIR)/fault/fill.log 2>&1; then \
	    echo "fill_eco.tcl passed an unknown changed cell"; exit 1; fi
	@grep -q "instance u_no_such_cell of tests/cases/eco/changed_cells_unknown.txt is not in" $(ECO_FILL_DIR)/fault/fill.log \
	    || { tail -5 $(ECO_FILL_DIR)/fault/fill.log; echo "the unknown cell is not named"; exit 1; }
	@echo "eco-fill-fault: fill_eco.tcl stops on u_no_such_cell"

eco-density: $(ECO_FILL_DIR)/6_fill.gds
	$(MAKE) density DENSITY_BEFORE=$(ECO_PNR_DIR)/6_final.gds DENSITY_DIR=$(ECO_FILL_DIR)

eco-fill-timing: $(ECO_FILL_DIR)/6_fill.gds
	$(MAKE) fill-timing-modes FILL_TIMING_DIR=$(ECO_FILL_DIR)

# the masks that the ECO revision changes, fill included
eco-compare-masks-fill: $(FILL_DIR)/6_fill.gds $(ECO_FILL_DIR)/6_fill.gds
	$(MAKE) compare-masks MASK_A=$(FILL_DIR)/6_fill.gds MASK_B=$(ECO_FILL_DIR)/6_fill.gds MASK_OUT=$(ECO_FILL_DIR)/masks.rst

# model, vectors and bench of the ECO revision
-include eco/model.mk
