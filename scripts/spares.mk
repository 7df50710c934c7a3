.PHONY: spare-map spare-map-check spare-map-fault spare-reach spare-reach-check spare-reach-fault compare-masks compare-masks-fault

# spare cells of the derivative's layout by island, and with its ECO layout
# the spares that the ECO uses; 'make e4-spare-map' writes the map that the
# integration notes include, and 'make e4-spare-map-check' holds it to the layouts
SPARE_DEF ?= $(PNR_DIR)/6_final.def
SPARE_ECO_DEF ?= $(ECO_PNR_DIR)/6_final.def
SPARE_MAP_OUT ?= doc/spare_map.rst
SPARE_CASES := tests/cases/spares
SPARE_WORK ?= $(BUILD)/spares

spare-map:
	$(if $(SC_LEF),,$(error SC_LEF is not set: flow/flow.mk names the cell LEF))
	@mkdir -p $(dir $(SPARE_MAP_OUT))
	python3 scripts/spare_map.py --lef $(SC_LEF) $(if $(SPARE_ECO_DEF),--eco $(SPARE_ECO_DEF)) --out $(SPARE_MAP_OUT) $(SPARE_DEF)

spare-map-check:
	@mkdir -p $(SPARE_WORK)
	python3 scripts/spare_map.py --lef $(SC_LEF) $(if $(SPARE_ECO_DEF),--eco $(SPARE_ECO_DEF)) --out $(SPARE_WORK)/spare_map.rst $(SPARE_DEF)
	@diff -u $(SPARE_MAP_OUT) $(SPARE_WORK)/spare_map.rst || { echo "$(SPARE_MAP_OUT) is not the map of $(SPARE_DEF)"; exit 1; }

# the good case must give its recorded map, and every other case must fail
# on the problem that its first line names
spare-map-fault:
	$(if $(SC_LEF),,$(error SC_LEF is not set: flow/flow.mk names the cell LEF))
	@mkdir -p $(SPARE_WORK)
	@python3 scripts/spare_map.py --lef $(SC_LEF) --eco $(SPARE_CASES)/eco.def --out $(SPARE_WORK)/map.rst $(SPARE_CASES)/final.def
	@diff -u $(SPARE_CASES)/map.rst $(SPARE_WORK)/map.rst || { echo "the spare map of $(SPARE_CASES)/final.def has changed"; exit 1; }
	@for case in $(filter-out %/final.def %/eco.def,$(wildcard $(SPARE_CASES)/*.def)); do \
	    expected="$$(sed -n 's/^# expect: //p' $$case)"; \
	    if python3 scripts/spare_map.py --lef $(SC_LEF) --out $(SPARE_WORK)/fault.rst $$case > $(SPARE_WORK)/fault.log; then \
	        echo "spare_map passed $$case"; exit 1; \
	    fi; \
	    grep "^SPARE MAP FAIL" $(SPARE_WORK)/fault.log; \
	    grep -qF -- "$$expected" $(SPARE_WORK)/fault.log || { echo "$$case: \"$$expected\" is not reported"; exit 1; }; \
	done

# distance from the units that have no island to the nearest spare of each
# type, a limit of the spares for an ECO that the plan did not foresee
SPARE_REACH_OUT ?= doc/spare_reach.rst
SPARE_REACH = python3 scripts/spare_reach.py --lef $(SC_LEF)

spare-reach:
	$(SPARE_REACH) --out $(SPARE_REACH_OUT) $(SPARE_DEF)

spare-reach-check:
	@mkdir -p $(SPARE_WORK)
	$(SPARE_REACH) --out $(SPARE_WORK)/spare_reach.rst $(SPARE_DEF)
	@diff -u $(SPARE_REACH_OUT) $(SPARE_WORK)/spare_reach.rst || { echo "$(SPARE_REACH_OUT) is not the table of $(SPARE_DEF)"; exit 1; }

spare-reach-fault:
	@mkdir -p $(SPARE_WORK)
	@if $(SPARE_REACH) --out $(SPARE_WORK)/reach_fault.rst $(SPARE_CASES)/no_spares.def > $(SPARE_WORK)/reach_fault.log; then \
	    echo "spare_reach passed a layout without spares"; exit 1; \
	fi
	@grep "^SPARE REACH FAIL" $(SPARE_WORK)/reach_fault.log

# mask layers of two layouts, by default the base and the ECO revision
MASK_A ?= $(PNR_DIR)/6_final.gds
MASK_B ?= $(ECO_PNR_DIR)/6_final.gds
MASK_OUT ?= $(ECO_PNR_DIR)/reports/masks.rst
MASK_WORK ?= $(BUILD)/masks
MASK_PYTHON ?= $(or $(PYTHON_EXE),python3)
# the platform's layer properties name the front-end layers, which the LEF/DEF map leaves out
MASK_LAYER_NAMES ?= $(wildcard $(PLATFORM_DIR)/sg13g2.lyp)
COMPARE_MASKS = $(MASK_PYTHON) scripts/compare_masks.py --map $(LAYER_MAP) $(if $(MASK_LAYER_NAMES),--lyp $(MASK_LAYER_NAMES))

compare-masks:
	$(if $(LAYER_MAP),,$(error LAYER_MAP is not set: flow/flow.mk names the layer map))
	@mkdir -p $(dir $(MASK_OUT))
	$(COMPARE_MASKS) --out $(MASK_OUT) $(MASK_A) $(MASK_B) $(TOP)

# a copy of MASK_A with one Metal4 rectangle added must differ from it on
# Metal4 drawing alone, by the rectangle's 4 um2, with the same placements
compare-masks-fault:
	$(if $(LAYER_MAP),,$(error LAYER_MAP is not set: flow/flow.mk names the layer map))
	@mkdir -p $(MASK_WORK)
	$(MASK_PYTHON) tests/faults/added_shape.py $(MASK_A) $(MASK_WORK)/added_shape.gds
	$(COMPARE_MASKS) --out $(MASK_WORK)/added_shape.rst $(MASK_A) $(MASK_WORK)/added_shape.gds $(TOP) > $(MASK_WORK)/added_shape.log
	@grep "^compare_masks:" $(MASK_WORK)/added_shape.log
	@grep -qx "compare_masks: changed Metal4 drawing (50/0), XOR 4.000 um2" $(MASK_WORK)/added_shape.log || \
	    { echo "the added Metal4 rectangle is not reported"; exit 1; }
	@grep -q "^compare_masks: 1 of [0-9]* layers changed, placed cells identical" $(MASK_WORK)/added_shape.log || \
	    { echo "more than Metal4 is reported as changed"; exit 1; }
