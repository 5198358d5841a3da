# routing
export FASTROUTE_TCL = $(FLOW_DIR)/sar_channel/fastroute.tcl
# about 14 gcells in the row along the north pin edge stay one or two tracks over after 30
# iterations, with every layer under half used, and are left to the detailed router
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
