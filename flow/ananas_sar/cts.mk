# clock trees
# divider at the pin, the SRAMs on the register tree, trees only on the nets that clock_prepare.tcl names
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# the trunk crosses up to 700 um from the west pin, so it is rebuffered every 60 um
export CTS_BUF_DISTANCE = 60
export PRE_CTS_TCL = $(FLOW_DIR)/ananas_sar/clock_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# hold repaired to 8 ps over the SDC's own 8 ps, for the wiring still to come
# 20 ps put 21,000 scan and data endpoints of the partition in repair
export HOLD_SLACK_MARGIN = 8
export POST_CTS_TCL = $(FLOW_DIR)/ananas_sar/clock_finish.tcl
export CLOCKED_SDC = $(PROJECT_DIR)/sdc/ananas_sar.func.sdc
