# clock trees
# one large buffer on clock wires estimated on M5, not the platform's 51 ohm/um
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_DIR)/common/clock_wire.tcl

# port budgets count from the built tree, so timing is repaired in POST_CTS_TCL
# once the SDC has been read again with the tree in place
export SKIP_CTS_REPAIR_TIMING = 1
# hold repaired to 8 ps over the SDC's own 8 ps, for the wiring still to come
# 20 ps put 21,000 scan and data endpoints of the partition in repair
export HOLD_SLACK_MARGIN = 8
export POST_CTS_TCL = $(FLOW_DIR)/common/post_cts.tcl
export CLOCKED_SDC = $(PROJECT_DIR)/sdc/sar_channel.func.sdc
