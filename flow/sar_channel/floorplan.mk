export CORE_UTILIZATION = 56
export CORE_ASPECT_RATIO = 1.0
export CORE_MARGIN = 1.08
export MAX_ROUTING_LAYER = M6

export IO_CONSTRAINTS = $(FLOW_DIR)/sar_channel/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M3 M5
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks

export PDN_TCL = $(FLOW_DIR)/sar_channel/pdn.tcl
