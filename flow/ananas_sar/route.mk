# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/ananas_sar/fastroute.tcl
# ASAP7 has no antenna rules (the step found no violation in any run); in run 27 the stage's
# estimate right after it found no global route (EST-0005) once the incremental routes had left
# congestion to the detailed router
export SKIP_ANTENNA_REPAIR = 1
# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/ananas_sar/layer_rc.tcl
# a few overflowing gcells are left to the detailed router; with a band of 140 um, ten rounds left
# 30 (max 2 a gcell, at the east SRAM of the second pair) in run 20
# the router's layer assignment put the pool's long nets and the register trees on M2 to M4 with
# detours (run 20's tree stage database: -226 ps on the SRAM read data, register trees at 750 to
# 780 ps against 660 ps placed); resistance-aware assignment of the worst tenth of the nets took
# the same database to -18.3 ps with no overflow, the registers to about 600 ps
export ENABLE_RESISTANCE_AWARE = 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 10 -verbose -allow_congestion \
	-critical_nets_percentage 10
