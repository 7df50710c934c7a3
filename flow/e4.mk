# four-engine derivative: settings that differ from the base's (flow/flow.mk)

# outline fixed once derived from the four-engine netlist (specification,
# four-engine derivative): 60% starting utilization, die 1.3 times as wide as tall
export DIE_AREA := 0 0 2275.20 1750.14
export CORE_AREA := 10.08 11.34 2265.12 1738.80

# the scan enable port drives a trunk buffer and one buffer for each half of
# the wider die, ahead of the region buffers
export SCAN_ENABLE_TRUNK := sg13g2_buf_16

# a wider gap between the south engines' regions, up which the BIST and APB
# nets of the common units run to the north engines (run record 21)
export SOUTH_REGION_GAP := 150

# spare islands, so that the damping can follow as a change of the metal and
# via masks alone
export SPARE_CELLS := 1

# every stage times each corner with the sign-off's capacitance: the
# extraction rules' 1.12 times at slow and 0.88 at fast; at nominal the
# route stage read 0.31 ns more setup slack than the sign-off on this die
export SIGNOFF_CAP_SCALE := slow 1.12 fast 0.88
export ROUTED_RCX_RULES := $(PNR_DIR)/rcx_slow.rules

$(ROUTED_RCX_RULES): $(RCX_RULES) flow/scale_rules.py
	@mkdir -p $(dir $@)
	python3 flow/scale_rules.py $< $@ 1.12
$(call stamp,pnr_route): $(ROUTED_RCX_RULES)

# views from the derivative's own layout, whatever a calling make exports;
# the finish stage extracts the final layout again, and the views take that
VIEW_SOURCE_DIR := $(PNR_DIR)
VIEWS_DIR := $(PNR_DIR)/views
VIEW_SPEF := $(PNR_DIR)/6_final.spef
$(PNR_DIR)/6_final.spef: $(PNR_DIR)/6_final.odb

# the sign-off holds port registers within 0.5 ns of the registers' mean
# clock arrival, and the east pass-through stage of this wider die came
# 0.575 ns late
export PORT_CLOCK_REACH := 0.3

# the ECO revision is made from the spares by a change of metal and vias
# alone, its wires on Metal2 and Metal3 so that the masks above are kept; the
# derivative's layout keeps every net that the ECO routes again on those
# layers from global routing on (eco_prone_nets in flow/spares.tcl)
export ECO_SCRIPT := flow/spare_eco.tcl
export ECO_ROUTING_LAYERS := Metal2-Metal3
export ECO_NET_LAYERS := Metal2-Metal3

# paths from the step registers keep room for the damping's flop, select
# buffer and multiplexer, which the spares add ahead of them and which take
# about 0.84 ns; the bound serves placement, the clock tree and global
# routing, and the routed repair takes the real constraints
export ECO_PATH_MARGIN := 0.9
export ECO_ROUTE_SCRIPT := flow/spare_route.tcl
# wires of other nets may cover a spare's pins, which no route has used yet:
# signal nets wired on Metal3 and below within this reach (um) of a used
# spare are routed again with the changed nets, and every other wire is held
export ECO_RELEASE_REACH := 1.0
export ECO_FINISH_SCRIPT := flow/spare_finish.tcl

# the proof of the ECO layout against the patched RTL's netlist takes the
# unused spare flops out and names the used ones after their registers
ECO_EQ_SPARES = EQ_SPARES=1 EQ_SPARE_REGISTERS=$(ECO_PNR_DIR)/spare_registers.txt

# the ECO revision's reference netlist is the derivative's synthesis netlist
# with the changed registers' cones taken from the patched RTL's (eco/eco.mk,
# eco-reference): the patched RTL's own synthesis builds the unchanged
# interpolator multipliers differently, and a proof of the ECO layout
# against it left 521 registers undecided (run record 15)
ECO_PATCHED_REFERENCE := 1

# the proof of that reference against the patched RTL is split at the lag
# update's changed registers and the answer register (eco/split_registers.txt);
# whole, its search decided in one run and not in the next (run record 17)
ECO_SPLIT_REGISTERS := eco/split_registers.txt
