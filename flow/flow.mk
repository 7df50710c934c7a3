PNR_DIR ?= $(BUILD)/pnr
PNR_NETLIST ?= $(BUILD)/synth/$(TOP).v
PNR_SDC ?= constraints/func.sdc
OPENROAD ?= openroad

.PHONY: picture-placed pdn report-place cts route finish gds run-tcl check-floorplan-fault views sources

# kit: the flow platform's views first, as the sign-off reads them, then the PDK's
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)/$(2)) $(KIT)/$(3)/$(1)/$(2))
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS := $(foreach m,$(MACROS),$(call view,lef,$(m).lef,sg13g2_sram))
# the SRAMs' Liberty from the kit: the platform's copy of the 64x64 view
# limits A_DOUT to 6.4e-14 pF, where the kit has 0.064 pF
export SLOW_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
export PLACE_SITE := CoreSite

# run
export DESIGN_NAME := $(TOP)
export RESULTS_DIR := $(PNR_DIR)
export NETLIST := $(PNR_NETLIST)
export SDC_FILE := $(PNR_SDC)
export PNR_THREADS := 8

# floorplan
export CORE_UTILIZATION := 60
export DIE_ASPECT_RATIO := 1.3
export CORE_MARGIN := 10
# outline fixed at the RTL freeze (specification, floorplan): die and core as
# x1 y1 x2 y2 in um, derived once from the cell area at CORE_UTILIZATION,
# DIE_ASPECT_RATIO and CORE_MARGIN; the floorplan prints that derivation again
export DIE_AREA := 0 0 1992.48 1534.68
export CORE_AREA := 10.08 11.34 1982.40 1523.34
export MACRO_HALO := 20
export TAP_CHANNEL := 400
export GCELL_SIZE := 7.2
export GCELL_INSET := 0.8
export TAP_END_GAP := 0
export TAP_STAGGER := 0
export OPENING_DENSITY := 20
export OPENING_KEEPOUT := 0
export OPENING_REACH := 40
export TIE_SEPARATION := 1
export HOLD_ROWS := 4
export HOLD_ROW_DENSITY := 50
export MIN_ROUTING_LAYER := Metal2
export MAX_ROUTING_LAYER := Metal5
export IO_PLACER_H := Metal3
export IO_PLACER_V := Metal2 Metal4
export WEST_PINS := pass_in_*
export EAST_PINS := pass_out_*
export NORTH_PINS := sample_*
export NORTH_UNITS := u_ingest
export SOUTH_UNITS := u_result_merge u_apb_bridge u_control_registers u_bist_access
export UNIT_REGION_DENSITY := 0.5
export MEMORY_UNITS := u_line_store u_tap_store u_interpolator u_correlator u_readback
export ENGINE_REGION_DENSITY := 0.72
export ENGINE_REGION_DENSITY_MAX := 0.9
export ENGINE_REGION_GAP := 60
export SOUTH_REGION_GAP ?= $(ENGINE_REGION_GAP)

# power grid
export RAIL_WIDTH := 0.44
export STRAP_WIDTH := 2.2
export STRAP_PITCH := 151.2
export STRAP_OFFSET := 2.0
export MACRO_STRAP_WIDTH := 2.0
export MACRO_STRAP_PITCH := 10.0

# placement
export PLACE_DENSITY := 0.68
# spare islands for a change of metal and via masks alone, 0 for none, and
# the layers of the nets that such a change will route again, empty for any
export SPARE_CELLS := 0
export ECO_NET_LAYERS :=
export SETUP_MARGIN := 0.0
export SCAN_CHAINS := 16
export SCAN_CLOCKS := clk pclk
export SCAN_CLOCK_CHAINS := 15 1
export SCAN_ENABLE_BUFFER := sg13g2_buf_16
export SCAN_ENABLE_TRUNK :=

# clock tree
# one sink of every leaf is left free for the ECO revision's flops
export CTS_CLUSTER_SIZE := 7
export SRAM_CLOCK_ADVANCE := 0.5
export SRAM_CLOCK_BUFFER := sg13g2_buf_4
export SRAM_CLOCK_BUFFER_DELAY := 0.12
# a port register clocked later than this after the mean is hung earlier; empty for none
export PORT_CLOCK_REACH :=
export HOLD_MARGIN := 0.03
export SRAM_HOLD_MARGIN := 0.1
export DOUT_REGISTER_ROWS := 3
export DOUT_REGISTER_REACH := 40

# routing
export ROUTING_LAYER_ADJUSTMENTS := Metal2 0.1 Metal3 0.1 Metal4 0.05 Metal5 0.05
export GR_CRITICAL_NETS := 0
export ROUTED_SETUP_MARGIN := 0.15
export LIMIT_MARGIN := 10
export ANTENNA_CELL := sg13g2_antennanp
export ANTENNA_MARGIN := 10
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
# the capacitance scale of each corner from placement on, as corner and
# factor pairs; empty for the extraction rules' own at every corner
export SIGNOFF_CAP_SCALE :=
# the rules of the routed repair, which times every corner with one extraction
export ROUTED_RCX_RULES := $(RCX_RULES)

# finish
export FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# layout stream
export KLAYOUT_TECH := $(PLATFORM_DIR)/sg13g2.lyt
export LAYER_MAP := $(PLATFORM_DIR)/sg13g2.map
export GDS_FILES := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/gds/$(m).gds)

# the four-engine derivative's outline, grid and settings of its own
ifeq ($(VARIANT),e4)
include flow/e4.mk
endif

FLOORPLAN_SETTINGS := $(CORE_UTILIZATION) $(DIE_ASPECT_RATIO) $(CORE_MARGIN) $(DIE_AREA) $(CORE_AREA) $(MACRO_HALO) $(TAP_CHANNEL) $(GCELL_SIZE) $(GCELL_INSET) \
    $(HOLD_ROWS) $(HOLD_ROW_DENSITY) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(IO_PLACER_H) $(IO_PLACER_V) \
    $(WEST_PINS) $(EAST_PINS) $(NORTH_PINS) $(NORTH_UNITS) $(SOUTH_UNITS) $(UNIT_REGION_DENSITY) \
    $(TAP_END_GAP) $(TAP_STAGGER) $(OPENING_DENSITY) $(OPENING_KEEPOUT) $(OPENING_REACH) $(TIE_SEPARATION) $(SCAN_ENABLE_BUFFER) $(SCAN_ENABLE_TRUNK) $(MEMORY_UNITS) $(ENGINE_REGION_DENSITY) $(ENGINE_REGION_DENSITY_MAX) $(ENGINE_REGION_GAP) $(SOUTH_REGION_GAP)
PDN_SETTINGS := $(RAIL_WIDTH) $(STRAP_WIDTH) $(STRAP_PITCH) $(STRAP_OFFSET) $(MACRO_STRAP_WIDTH) $(MACRO_STRAP_PITCH)
PLACE_SETTINGS := $(PLACE_REPAIR_ARGS) $(PLACE_DENSITY) $(SETUP_MARGIN) $(SCAN_CHAINS) $(SCAN_CLOCKS) $(SCAN_CLOCK_CHAINS) $(SPARE_CELLS) $(SIGNOFF_CAP_SCALE) $(ECO_PATH_MARGIN)
CTS_SETTINGS := $(CTS_CLUSTER_SIZE) $(SRAM_CLOCK_ADVANCE) $(SRAM_CLOCK_BUFFER) $(SRAM_CLOCK_BUFFER_DELAY) $(PORT_CLOCK_REACH) \
    $(HOLD_MARGIN) $(SRAM_HOLD_MARGIN) $(DOUT_REGISTER_ROWS) $(DOUT_REGISTER_REACH) $(SETUP_MARGIN) $(MACRO_HALO) $(SIGNOFF_CAP_SCALE) $(ECO_PATH_MARGIN)
ROUTE_SETTINGS := $(ROUTING_LAYER_ADJUSTMENTS) $(GR_CRITICAL_NETS) $(ROUTED_SETUP_MARGIN) $(LIMIT_MARGIN) $(ANTENNA_CELL) $(ANTENNA_MARGIN) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) \
    $(SETUP_MARGIN) $(HOLD_MARGIN) $(SRAM_HOLD_MARGIN) $(SIGNOFF_CAP_SCALE) $(ECO_PATH_MARGIN)

$(eval $(call content_stamp,pnr_floorplan,$(PNR_NETLIST) $(PNR_SDC) flow/setup.tcl flow/floorplan.tcl flow/scan.tcl $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(SLOW_LIB_FILES) $(FAST_LIB_FILES),$(FLOORPLAN_SETTINGS)))
$(eval $(call content_stamp,pnr_pdn,flow/setup.tcl flow/pdn.tcl,$(PDN_SETTINGS)))
$(eval $(call content_stamp,pnr_place,$(PNR_SDC) flow/setup.tcl flow/scan.tcl flow/spares.tcl flow/place.tcl,$(PLACE_SETTINGS) $(FLOORPLAN_SETTINGS)))
$(eval $(call content_stamp,pnr_cts,$(PNR_SDC) flow/setup.tcl flow/spares.tcl flow/cts.tcl,$(CTS_SETTINGS) $(SPARE_CELLS)))
$(eval $(call content_stamp,pnr_route,$(PNR_SDC) flow/setup.tcl flow/spares.tcl flow/route.tcl flow/route_checks.tcl flow/extract.tcl $(POST_ROUTE_TCL) $(ECO_ROUTE_TCL) $(RCX_RULES) $(ROUTED_RCX_RULES),$(ROUTE_SETTINGS) $(SPARE_CELLS) $(ECO_NET_LAYERS)))
$(eval $(call content_stamp,pnr_finish,$(PNR_SDC) flow/setup.tcl flow/finish.tcl flow/route_checks.tcl flow/extract.tcl $(RCX_RULES),$(FILL_CELLS) $(SIGNOFF_CAP_SCALE)))
$(eval $(call content_stamp,pnr_gds,flow/gds.py $(KLAYOUT_TECH) $(LAYER_MAP) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(GDS_FILES),$(TOP)))
$(call stamp,pnr_floorplan): $(PNR_NETLIST)

# one stage script in the router, which tools/tools.mk names as PNR
define run_stage
@mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/reports
$(if $(PNR),,$(error PNR is not set: tools/tools.mk names the router))
$(PNR) flow/$(1).tcl > $(PNR_DIR)/logs/$(2).log 2>&1 || \
    { rm -f $(PNR_DIR)/$(2).odb $(PNR_DIR)/$(2).def; tail -30 $(PNR_DIR)/logs/$(2).log; exit 1; }
endef

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/2_pdn.odb
place: $(PNR_DIR)/3_place.odb
picture: $(PNR_DIR)/layout.png
picture-placed: $(PNR_DIR)/placed.png
cts: $(PNR_DIR)/4_cts.odb
route: $(PNR_DIR)/5_route.odb
finish: $(PNR_DIR)/6_final.odb
gds: $(PNR_DIR)/6_final.gds

$(PNR_DIR)/1_floorplan.odb $(PNR_DIR)/1_floorplan.def &: $(call stamp,pnr_floorplan)
	$(call run_stage,floorplan,1_floorplan)

$(PNR_DIR)/2_pdn.odb $(PNR_DIR)/2_pdn.def &: $(PNR_DIR)/1_floorplan.odb $(call stamp,pnr_pdn)
	$(call run_stage,pdn,2_pdn)

$(PNR_DIR)/3_place.odb $(PNR_DIR)/3_place.def $(PNR_DIR)/3_place.v &: $(PNR_DIR)/2_pdn.odb $(call stamp,pnr_place)
	$(call run_stage,place,3_place)

$(PNR_DIR)/4_cts.odb $(PNR_DIR)/4_cts.def &: $(PNR_DIR)/3_place.odb $(call stamp,pnr_cts)
	$(call run_stage,cts,4_cts)

$(PNR_DIR)/5_route.odb $(PNR_DIR)/5_route.def &: $(PNR_DIR)/4_cts.odb $(call stamp,pnr_route)
	$(call run_stage,route,5_route)

$(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.v &: $(PNR_DIR)/5_route.odb $(call stamp,pnr_finish)
	$(call run_stage,finish,6_final)

$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_final.def $(call stamp,pnr_gds)
	@mkdir -p $(PNR_DIR)/logs
	klayout -zz -rd def_file=$< -rd gds_file=$@ -rd top=$(TOP) -r flow/gds.py > $(PNR_DIR)/logs/6_gds.log 2>&1 \
	    || { rm -f $@; tail -20 $(PNR_DIR)/logs/6_gds.log; exit 1; }

# metal and front-end fill of the final layout (run records 18 and 19): the
# sign-off judges the filled GDS, but its extraction reads no fill from the
# database, so make fill-timing bounds the fill's effect on timing; at the
# rule's 0.42 um from every signal wire the base misses setup once fill is
# counted
FILL_DIR := $(PNR_DIR)/fill
export FILL_SIGNAL_SPACE ?= 0.42
export FILL_PIN_REACH ?= 2.0
# nets whose fill keeps the wide space, from the setup paths that the bound
# below finds under its margin (flow/fill_nets_*.txt, written by make fill-nets)
export FILL_WIDE_NETS := $(wildcard flow/fill_nets_$(or $(VARIANT),base).txt)
export FILL_WIDE_SPACE ?= Metal3 1.0 Metal4 3.0 Metal5 3.0
export FILL_WIDE_CLOCKS ?= 1
# the listed nets also keep the metal layers just below and above their
# wires free of fill within this reach (um) of the wire, since that fill
# lies in the wires' plate capacitance, which the wide space does not reach
# (run record 22)
export FILL_ADJACENT_REACH ?= 1.0
DENSITY_PYTHON ?= $(or $(PYTHON_EXE),python3)
.PHONY: fill density density-fault

$(eval $(call content_stamp,fill,flow/fill.tcl scripts/fill_rules.py scripts/fill_gds.py scripts/fill_activ.py $(FILL_WIDE_NETS),$(FILL_SIGNAL_SPACE) $(FILL_PIN_REACH) $(FILL_WIDE_SPACE) $(FILL_WIDE_CLOCKS) $(FILL_ADJACENT_REACH)))

$(FILL_DIR)/6_fill.gds: $(call stamp,fill) $(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.gds flow/fill.tcl scripts/fill_rules.py scripts/fill_gds.py scripts/fill_activ.py \
    $(FILL_WIDE_NETS)
	@mkdir -p $(FILL_DIR)
	FILL_INPUT=$(PNR_DIR)/6_final.odb FILL_GDS=$(PNR_DIR)/6_final.gds FILL_DIR=$(FILL_DIR) $(PNR) flow/fill.tcl \
	    > $(FILL_DIR)/fill.log 2>&1 || { rm -f $@; tail -20 $(FILL_DIR)/fill.log; exit 1; }
	@grep -h "^fill:" $(FILL_DIR)/fill.log
	$(DENSITY_PYTHON) scripts/fill_activ.py $(FILL_DIR)/6_fill_metal.gds $@ --def $(PNR_DIR)/6_final.def --top $(TOP) \
	    $(foreach lef,$(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef)) > $(FILL_DIR)/fill_activ.log 2>&1 \
	    || { rm -f $@; tail -20 $(FILL_DIR)/fill_activ.log; exit 1; }
	@tail -3 $(FILL_DIR)/fill_activ.log

fill: $(FILL_DIR)/6_fill.gds

# bound of fill's effect on timing: the fill as a grounded net in a scratch
# copy of the filled database, extracted with the flow's rules and timed at
# slow and fast with the sign-off's capacitance scaling; FILL_TIMING_NET=0
# times the same database with its fill left in FILLS. OpenROAD runs it, as
# it runs the flow's own extraction (flow/extract.tcl)
FILL_TIMING_NET ?= 1
# with a margin (ns), the nets of the setup paths under it are listed
FILL_TIMING_MARGIN ?=
# a worst slack under this floor (ns) fails the bound: a miss with fill
FILL_TIMING_MIN_SLACK ?= 0.0
# the filled layout to bound: the base's or derivative's, or an ECO revision's
FILL_TIMING_DIR ?= $(FILL_DIR)
# the mode: func, or shift (scan shift at 25 MHz, constraints/shift.sdc)
FILL_TIMING_MODE ?= func
FILL_TIMING_OUT = $(FILL_TIMING_DIR)/timing_$(FILL_TIMING_MODE)_$(FILL_TIMING_NET)
.PHONY: fill-timing fill-timing-modes
fill-timing: $(FILL_TIMING_DIR)/6_fill.gds flow/fill_timing.tcl
	@mkdir -p $(FILL_TIMING_OUT)
	TIMING_OUT=$(FILL_TIMING_OUT) TIMING_DEF=$(FILL_TIMING_DIR)/6_fill.def TIMING_FILL_NET=$(FILL_TIMING_NET) \
	    TIMING_MARGIN=$(FILL_TIMING_MARGIN) TIMING_MIN_SLACK=$(FILL_TIMING_MIN_SLACK) \
	    TIMING_SDC=constraints/$(FILL_TIMING_MODE).sdc RCX_RULES=$(RCX_RULES) PNR_THREADS=4 $(OPENROAD) -no_splash -no_init -threads 4 -exit flow/fill_timing.tcl \
	    > $(FILL_TIMING_OUT).log 2>&1 || { tail -20 $(FILL_TIMING_OUT).log; exit 1; }
	@grep -h "^worst slack" $(FILL_TIMING_OUT).log

# both modes, one after the other
fill-timing-modes:
	$(MAKE) fill-timing FILL_TIMING_MODE=func
	$(MAKE) fill-timing FILL_TIMING_MODE=shift

# the wide-space list grows by the nets of the setup paths that fall under
# the margin with the present fill. The base's list is one pass from the
# fill without wide spaces (make fill-nets FILL_WIDE_CLOCKS=0 FILL_WIDE_NETS=);
# a second pass would take more Metal3 fill, of which the derivative has
# 0.37% of density to spare over M3.j (run record 19)
FILL_NETS_FILE := flow/fill_nets_$(or $(VARIANT),base).txt
.PHONY: fill-nets
fill-nets:
	$(MAKE) fill-timing FILL_TIMING_MARGIN=0.05 FILL_TIMING_MIN_SLACK=
	@{ echo "# written by make fill-nets: nets of setup paths under 0.05 ns at slow with fill counted"; \
	    cat $(FILL_DIR)/timing_func_1/nets.txt $(FILL_WIDE_NETS) | grep -v '^#' | grep . | sort -u; } > $(FILL_DIR)/nets_union.txt
	@if cmp -s $(FILL_DIR)/nets_union.txt $(FILL_NETS_FILE); then echo "fill-nets: $(FILL_NETS_FILE) holds every net under the margin"; \
	else cp $(FILL_DIR)/nets_union.txt $(FILL_NETS_FILE); echo "fill-nets: $(FILL_NETS_FILE) now lists $$(wc -l < $(FILL_NETS_FILE)) nets"; fi

# densities of the layout before and after fill against the kit's limits;
# the table is written whatever a rule gives
DENSITY_BEFORE ?= $(PNR_DIR)/6_final.gds
DENSITY_DIR ?= $(FILL_DIR)
density: $(DENSITY_DIR)/6_fill.gds scripts/density.py
	$(DENSITY_PYTHON) scripts/density.py $(DENSITY_BEFORE) --top $(TOP) > $(DENSITY_DIR)/density_before.txt
	$(DENSITY_PYTHON) scripts/density.py $(DENSITY_DIR)/6_fill.gds --top $(TOP) > $(DENSITY_DIR)/density_after.txt
	@cat $(DENSITY_DIR)/density_after.txt

# the density script must refuse a file that is no layout
density-fault:
	@mkdir -p $(FILL_DIR)
	@echo "not a layout" > $(FILL_DIR)/not_a_layout.gds
	@if $(DENSITY_PYTHON) scripts/density.py $(FILL_DIR)/not_a_layout.gds --top $(TOP) > $(FILL_DIR)/density_fault.log 2>&1; then \
	    echo "density.py passed a file that is no layout"; exit 1; \
	fi
	@tail -1 $(FILL_DIR)/density_fault.log

# layout pictures: units, banks and pin groups, signal routing left out
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_LEFS := $(foreach lef,$(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef))

$(PNR_DIR)/layout.png: $(PNR_DIR)/6_final.def scripts/layout_picture.py
	$(PICTURE_PYTHON) scripts/layout_picture.py --def $< $(PICTURE_LEFS) --out $@

$(PNR_DIR)/placed.png: $(PNR_DIR)/3_place.def scripts/layout_picture.py
	$(PICTURE_PYTHON) scripts/layout_picture.py --def $< $(PICTURE_LEFS) --out $@

check-floorplan: $(PNR_DIR)/1_floorplan.def $(PNR_DIR)/3_place.def
	python3 flow/check_floorplan.py $(PNR_DIR)/1_floorplan.def $(PNR_DIR)/3_place.def

# placed timing of the sram pins and the search loop, at both corners
report-place: $(PNR_DIR)/3_place.odb flow/report_place.tcl
	$(call run_stage,report_place,report_place)
	@grep -h -A1 "^corner\|worst slack" $(PNR_DIR)/logs/report_place.log

# any script in the router with the flow's settings, for inspection
run-tcl:
	$(if $(TCL),,$(error TCL names the script))
	$(PNR) $(TCL)

# the same check must refuse a layout with a turned macro, a wider die and a pin on the wrong edge,
# and one whose die is one site narrower than the fixed outline
check-floorplan-fault: $(PNR_DIR)/1_floorplan.def $(PNR_DIR)/3_place.def
	@mkdir -p $(PNR_DIR)/fault
	python3 tests/faults/bad_floorplan.py $(PNR_DIR)/3_place.def $(PNR_DIR)/fault/3_place.def
	@if python3 flow/check_floorplan.py $(PNR_DIR)/1_floorplan.def $(PNR_DIR)/fault/3_place.def \
	    > $(PNR_DIR)/fault/check_floorplan.log; then \
	    echo "check_floorplan passed a bad layout"; exit 1; \
	fi
	@grep "^FAIL" $(PNR_DIR)/fault/check_floorplan.log
	@for item in "macro orientations" "die width over height" "pins on their edges"; do \
	    grep -q "^FAIL  $$item" $(PNR_DIR)/fault/check_floorplan.log || { echo "not refused: $$item"; exit 1; }; \
	done
	python3 tests/faults/narrow_die.py $(PNR_DIR)/3_place.def $(PNR_DIR)/fault/narrow_3_place.def
	@if python3 flow/check_floorplan.py $(PNR_DIR)/1_floorplan.def $(PNR_DIR)/fault/narrow_3_place.def \
	    > $(PNR_DIR)/fault/check_narrow.log; then \
	    echo "check_floorplan passed a die one site narrower"; exit 1; \
	fi
	@grep "^FAIL" $(PNR_DIR)/fault/check_narrow.log
	@grep -q "^FAIL  die outline at placement" $(PNR_DIR)/fault/check_narrow.log || { echo "not refused: die outline"; exit 1; }

# supply feed points of the final layout, for the sign-off's IR drop analysis
sources: $(PNR_DIR)/$(TOP).sources.toml

$(PNR_DIR)/$(TOP).sources.toml: $(PNR_DIR)/6_final.def scripts/power_sources.py
	python3 scripts/power_sources.py $< $(STRAP_PITCH) $@

# hand-off views: abstract LEF, Liberty at both corners, SDC by mode, pin
# order, netlist, SPEF and GDS, of the base layout or, with VIEW_SOURCE_DIR
# and VIEW_SPEF, of another final layout
VIEW_SOURCE_DIR ?= $(PNR_DIR)
VIEW_SPEF ?= $(PNR_DIR)/5_route.spef
VIEWS_DIR ?= $(VIEW_SOURCE_DIR)/views
export VIEWS_DIR VIEW_SOURCE_DIR VIEW_SPEF
VIEW_LOGS := $(VIEW_SOURCE_DIR)/logs

views: $(VIEWS_DIR)/$(TOP)_fast.lib $(VIEWS_DIR)/$(TOP)_pins.csv

$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_shift.sdc &: $(VIEW_SOURCE_DIR)/6_final.odb flow/views.tcl constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(VIEWS_DIR) $(VIEW_LOGS)
	VIEW_CORNER=constraints VIEW_MODE=func $(PNR) flow/views.tcl > $(VIEW_LOGS)/views_constraints.log 2>&1 || { tail -20 $(VIEW_LOGS)/views_constraints.log; exit 1; }
	VIEW_CORNER=constraints VIEW_MODE=shift $(PNR) flow/views.tcl > $(VIEW_LOGS)/views_shift.log 2>&1 || { tail -20 $(VIEW_LOGS)/views_shift.log; exit 1; }

$(VIEWS_DIR)/$(TOP)_slow.lib: $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEW_SPEF)
	VIEW_CORNER=slow $(PNR) flow/views.tcl > $(VIEW_LOGS)/views_slow.log 2>&1 || { tail -20 $(VIEW_LOGS)/views_slow.log; exit 1; }

# the GDS view is the filled layout (the fill stage below, or flow/fill_eco.tcl)
$(VIEWS_DIR)/$(TOP)_fast.lib: $(VIEWS_DIR)/$(TOP)_slow.lib $(VIEW_SOURCE_DIR)/fill/6_fill.gds
	VIEW_CORNER=fast $(PNR) flow/views.tcl > $(VIEW_LOGS)/views_fast.log 2>&1 || { tail -20 $(VIEW_LOGS)/views_fast.log; exit 1; }
	cp $(VIEW_SOURCE_DIR)/6_final.v $(VIEWS_DIR)/$(TOP).v
	cp $(VIEW_SPEF) $(VIEWS_DIR)/$(TOP).spef
	cp $(VIEW_SOURCE_DIR)/fill/6_fill.gds $(VIEWS_DIR)/$(TOP).gds

$(VIEWS_DIR)/$(TOP)_pins.csv: $(VIEW_SOURCE_DIR)/6_final.def scripts/pin_order.py
	@mkdir -p $(VIEWS_DIR)
	python3 scripts/pin_order.py $< $@
