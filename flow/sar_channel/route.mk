# routing
export FASTROUTE_TCL = $(FLOW_DIR)/sar_channel/fastroute.tcl
