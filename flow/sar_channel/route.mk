# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/sar_channel/fastroute.tcl
