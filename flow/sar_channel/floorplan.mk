export CORE_UTILIZATION = 56
# taller than wide, about 155 x 213 um with the margins: the longest clock path runs along the band
# and down through the last partition, so its height counts once and the die's width with it
export CORE_ASPECT_RATIO = 1.38
export CORE_MARGIN = 1.08
export MAX_ROUTING_LAYER = M6

export IO_CONSTRAINTS = $(FLOW_DIR)/sar_channel/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M3 M5
# pins two tracks apart at least: at one track the placer packed 28 pins into 0.57 um at the
# MAC/QP boundary of the north edge, a gcell column of 24 tracks, and global routing overflowed there
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks

export PDN_TCL = $(FLOW_DIR)/sar_channel/pdn.tcl

# global placement puts no cells in the 4 um under the MAC and QP pins (flow/sar_channel/pin_keepout.tcl)
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/sar_channel/pin_keepout.tcl
