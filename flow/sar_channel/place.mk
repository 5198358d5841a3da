export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/scan_stitch.tcl

export TNS_END_PERCENT = 100

# the stock metrics took seven minutes at detailed placement; timing-sar_channel reports instead
export SKIP_REPORT_METRICS = 1
