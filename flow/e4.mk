# four-engine derivative: settings that differ from the base's (flow/flow.mk)

# outline fixed once derived from the four-engine netlist (specification,
# four-engine derivative): 60% starting utilization, die 1.3 times as wide as tall
export DIE_AREA := 0 0 2275.20 1750.14
export CORE_AREA := 10.08 11.34 2265.12 1738.80

# the scan enable port drives a trunk buffer and one buffer for each half of
# the wider die, ahead of the region buffers
export SCAN_ENABLE_TRUNK := sg13g2_buf_16

# the sign-off's slow corner takes the extraction rules' capacitance 1.12
# times over, while the route stage extracts at nominal: on this die's long,
# weakly driven paths the sign-off read 0.31 ns less slack than the route
# stage, and the routed repair, which keeps a round only when the worst path
# gains, left them; a sizing ECO on the routed database, timed with that
# capacitance, aims for 0.05 ns
export ROUTED_SIZING_MARGIN := 0.05

# views from the derivative's own layout, whatever a calling make exports;
# the sizing ECO extracts the final layout again, and the views take that
VIEW_SOURCE_DIR := $(PNR_DIR)
VIEWS_DIR := $(PNR_DIR)/views
VIEW_SPEF := $(PNR_DIR)/6_final.spef
$(PNR_DIR)/6_final.spef: $(PNR_DIR)/6_final.odb

# the sign-off holds port registers within 0.5 ns of the registers' mean
# clock arrival, and the east pass-through stage of this wider die came
# 0.575 ns late
export PORT_CLOCK_REACH := 0.3
