# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/ananas_sar/fastroute.tcl
# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/ananas_sar/layer_rc.tcl
# a few overflowing gcells are left to the detailed router; with a band of 140 um, ten rounds left
# 30 (max 2 a gcell, at the east SRAM of the second pair) in run 20
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 10 -verbose -allow_congestion
