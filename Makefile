FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
export TMPDIR := /tmp

# threads, pinned so that runs repeat exactly
THREADS_CI := 4
THREADS_BIG := 8

# DFFHQx4 has no scan twin; the platform list is repeated because a command-line value replaces it
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
# the partition also leaves out the four multi-input masters whose adjacent input pins, one site
# apart, held most of run 10's M2 end-of-line keep-outs (471 of its 1,425 pin-access markers)
CHANNEL_DONT_USE := $(DONT_USE) AO221x1_ASAP7* AO221x2_ASAP7* OA33x2_ASAP7* AO32x1_ASAP7*
ORFS_BASE := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_VARIANT=base
ORFS := $(ORFS_BASE) DONT_USE_CELLS='$(DONT_USE)'
STAGE := flow/common/stage.sh
RTL := $(sort $(wildcard rtl/*.sv))
CHANNEL_RTL := $(filter-out rtl/ananas_sar.sv,$(RTL))

.PHONY: all synth-sar_channel floorplan-sar_channel place-sar_channel \
	abstract-sar_channel-placed abstract-sar_channel-cts abstract-sar_channel-final \
	cts-sar_channel grt-sar_channel route-sar_channel eco-sar_channel gds-sar_channel \
	synth-ananas_sar floorplan-ananas_sar place-ananas_sar cts-ananas_sar grt-ananas_sar route-ananas_sar eco-ananas_sar vt-ananas_sar gds-ananas_sar \
	handoff signoff signoff-sar_channel signoff-ananas_sar checks scan-shift four-state slvt-share flat-timing clock-figures check-floorplan-final \
	ci-flow early early-sar_channel early-ananas_sar model check-floorplan check-floorplan-ananas_sar \
	ci-bench-sar_channel ci-bench-ananas_sar ci-top \
	timing-sar_channel timing-ananas_sar ci ci-bench early-ananas_sar-synth picture-sar_channel picture-ananas_sar \
	trunk-trial ir-sum handoff-readback flat-targets

all: place-ananas_sar

# sar_channel
CHANNEL := $(ORFS_BASE) DONT_USE_CELLS='$(CHANNEL_DONT_USE)' DESIGN_CONFIG=flow/sar_channel/config.mk WORK_HOME=$(BUILD)/sar_channel NUM_CORES=$(THREADS_CI)
CHANNEL_RESULTS := $(BUILD)/sar_channel/results/asap7/sar_channel/base
CHANNEL_STAMPS := $(BUILD)/sar_channel/stamps
CHANNEL_CONFIG := flow/sar_channel/config.mk

synth-sar_channel:
	$(STAGE) $(CHANNEL_STAMPS)/synth.sha - $(CHANNEL_RESULTS)/1_synth.odb \
	  "$(CHANNEL) do-yosys-canonicalize do-yosys do-1_synth" \
	  -- $(CHANNEL_RTL) sdc/sar_channel.func.sdc $(CHANNEL_CONFIG) flow/sar_channel/synth.mk flow/common/scan_swap.tcl flow/common/canonicalize.tcl

floorplan-sar_channel: synth-sar_channel
	$(STAGE) $(CHANNEL_STAMPS)/floorplan.sha $(CHANNEL_STAMPS)/synth.sha $(CHANNEL_RESULTS)/2_floorplan.odb \
	  "$(CHANNEL) do-floorplan" \
	  -- flow/sar_channel/floorplan.mk flow/sar_channel/pins.tcl flow/sar_channel/pdn.tcl flow/sar_channel/pin_keepout.tcl

place-sar_channel: floorplan-sar_channel
	$(STAGE) $(CHANNEL_STAMPS)/place.sha $(CHANNEL_STAMPS)/floorplan.sha $(CHANNEL_RESULTS)/3_place.odb \
	  "$(CHANNEL) do-place && cp $(CHANNEL_RESULTS)/3_place.odb $(BUILD)/sar_channel/placed.odb" \
	  -- flow/sar_channel/place.mk flow/common/scan_stitch.tcl

# timing of any saved stage: make timing-sar_channel REPORT_STAGE=4_cts
REPORT_STAGE ?= 3_place

timing-sar_channel:
	$(CHANNEL) run RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl RUN_LOG_NAME_STEM=timing_$(REPORT_STAGE) \
	  REPORT_ODB=$(REPORT_STAGE).odb REPORT_SDC=$(CURDIR)/sdc/sar_channel.func.sdc \
	  REPORT_OUT=$(abspath $(BUILD))/sar_channel/timing-$(REPORT_STAGE).txt IMAGE=$(abspath $(BUILD))/sar_channel/$(REPORT_STAGE).png

# clock trees, routing and GDS on eight threads
CHANNEL_BIG := $(ORFS_BASE) DONT_USE_CELLS='$(CHANNEL_DONT_USE)' DESIGN_CONFIG=flow/sar_channel/config.mk WORK_HOME=$(BUILD)/sar_channel NUM_CORES=$(THREADS_BIG)

# the capture pins that flat timing finds short get their extra clock uncertainty from the tree
# stage on (flow/sar_channel/flat_targets.tcl, from make flat-targets), so that the hold repair of
# the tree stage and of global route meets them before routing. The stage saves its SDC with them,
# and global route reads that. CHANNEL_TREE_TARGETS= (empty) builds the partition without them
CHANNEL_TREE_TARGETS ?= flow/sar_channel/flat_targets.tcl
CHANNEL_TREE_SDC = $(if $(CHANNEL_TREE_TARGETS), CLOCKED_SDC=$(CURDIR)/flow/sar_channel/tree_targets.sdc \
	CHANNEL_TREE_TARGETS=$(abspath $(CHANNEL_TREE_TARGETS)))

cts-sar_channel: place-sar_channel
	$(STAGE) $(CHANNEL_STAMPS)/cts.sha $(CHANNEL_STAMPS)/place.sha $(CHANNEL_RESULTS)/4_cts.odb \
	  "$(CHANNEL_BIG)$(CHANNEL_TREE_SDC) do-cts" \
	  -- flow/sar_channel/cts.mk flow/common/clock_wire.tcl flow/sar_channel/clock_finish.tcl flow/common/clock_pad.tcl \
	  flow/common/scan_order.tcl flow/common/post_cts.tcl sdc/sar_channel.func.sdc \
	  $(if $(CHANNEL_TREE_TARGETS),flow/sar_channel/tree_targets.sdc $(CHANNEL_TREE_TARGETS))

grt-sar_channel: cts-sar_channel
	$(STAGE) $(CHANNEL_STAMPS)/grt.sha $(CHANNEL_STAMPS)/cts.sha $(CHANNEL_RESULTS)/5_1_grt.odb \
	  "$(CHANNEL_BIG) do-5_1_grt" \
	  -- flow/sar_channel/route.mk flow/sar_channel/fastroute.tcl

# the router runs until it has no violation or stops after its 32nd pass, and the eco stage mends
# what it leaves. Run 10 held it to two passes, which left 3,563 violations; run 41's router held
# six markers beside the north pins from its 31st pass on, and its passes from the 43rd took 10 to
# 25 minutes each without progress. ASAP7 has no antenna rules, so the antenna rounds that rerun
# it are skipped
CHANNEL_ROUTE_PASSES ?= 32
# the router's seed for the order in which it rips up and reroutes nets; with the default, run 41
# held the same six markers at the same spot in both of its routes, pass for pass
CHANNEL_ROUTE_SEED ?= 7

route-sar_channel: grt-sar_channel
	$(STAGE) $(CHANNEL_STAMPS)/route.sha $(CHANNEL_STAMPS)/grt.sha $(CHANNEL_RESULTS)/5_2_route_drt.odb \
	  "$(CHANNEL_BIG) DETAILED_ROUTE_END_ITERATION=$(CHANNEL_ROUTE_PASSES) OR_SEED=$(CHANNEL_ROUTE_SEED) SKIP_ANTENNA_REPAIR_POST_DRT=1 do-5_2_route \
	  && cp $(CHANNEL_RESULTS)/5_2_route.odb $(CHANNEL_RESULTS)/5_2_route_drt.odb"

# markers that the router leaves after its last pass are mended first (flow/common/route_mend.tcl,
# which writes the router's database unchanged when there are none). On four threads: on eight,
# run 41's stepped mend grew from 38 to 47 GB in its first marker step and was killed for memory
CHANNEL_ROUTE_MEND_STEP = $(CHANNEL) run RUN_SCRIPT=$(CURDIR)/flow/common/route_mend.tcl RUN_LOG_NAME_STEM=5_2_route_mend \
	ECO_INPUT=5_2_route_drt.odb ECO_OUTPUT=5_2_route_mend.odb ECO_REPORT=$(abspath $(BUILD))/sar_channel/route_mend.txt \
	ROUTE_DRC_REPORT=$(abspath $(BUILD))/sar_channel/reports/asap7/sar_channel/base/5_route_drc.rpt \
	MEND_REACH=$(CHANNEL_MEND_REACH) MEND_FANOUT_LIMIT=$(CHANNEL_MEND_FANOUT_LIMIT) \
	MEND_ROUNDS=$(CHANNEL_MEND_ROUNDS)
CHANNEL_MEND_REACH ?= 1
CHANNEL_MEND_FANOUT_LIMIT ?= 16
CHANNEL_MEND_ROUNDS ?= 4

# ECO on the routed partition, CHANNEL_ECO:
#   vt  (default) setup by threshold swaps alone (flow/common/eco_vt.tcl), which move no pin or
#       wire, timed with the project's SDC as sign-off times it (run 23: one input path -0.24 ps
#       in sign-off, +4.75 ps against the SDC saved at global route)
#   1   the top's hold ECO with buffers (below); in run 21 the router met 938 violations around
#       its 75 new buffers at 62% utilization and still had about 800 in its third of four passes
#   both the hold ECO, then the threshold swaps on its result, each with the flat targets
#       (CHANNEL_ECO_FLAT_TARGETS, from make flat-targets)
#   0   the router's database as it is
CHANNEL_ECO ?= vt
CHANNEL_ECO_HOLD_MARGIN ?= 4
CHANNEL_ECO_ROUTE_PASSES ?= 64
CHANNEL_ECO_FLAT_TARGETS ?= $(CURDIR)/flow/sar_channel/flat_targets.tcl
CHANNEL_ECO_SETUP_MARGIN ?= 3
CHANNEL_ECO_HOLD_FLOOR ?= 2
ifeq ($(CHANNEL_ECO),1)
CHANNEL_ECO_STEP = $(CHANNEL_BIG) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco \
	ECO_INPUT=5_2_route_mend.odb ECO_REPORT=$(abspath $(BUILD))/sar_channel/eco.txt \
	ECO_HOLD_MARGIN=$(CHANNEL_ECO_HOLD_MARGIN) ECO_ROUTE_PASSES=$(CHANNEL_ECO_ROUTE_PASSES)
else ifeq ($(CHANNEL_ECO),both)
CHANNEL_ECO_STEP = $(CHANNEL_BIG) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco \
	ECO_INPUT=5_2_route_mend.odb ECO_REPORT=$(abspath $(BUILD))/sar_channel/eco.txt \
	ECO_HOLD_MARGIN=$(CHANNEL_ECO_HOLD_MARGIN) ECO_ROUTE_PASSES=$(CHANNEL_ECO_ROUTE_PASSES) \
	ECO_FLAT_TARGETS=$(CHANNEL_ECO_FLAT_TARGETS) ECO_PAD_SITES=1 \
	&& $(CHANNEL_BIG) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_vt.tcl RUN_LOG_NAME_STEM=5_2_route_eco_vt \
	ECO_INPUT=5_2_route.odb ECO_OUTPUT=5_2_route.odb ECO_REPORT=$(abspath $(BUILD))/sar_channel/eco_vt.txt \
	ECO_SDC=$(CURDIR)/sdc/sar_channel.func.sdc ECO_SETUP_MARGIN=$(CHANNEL_ECO_SETUP_MARGIN) ECO_HOLD_FLOOR=$(CHANNEL_ECO_HOLD_FLOOR) \
	ECO_FLAT_TARGETS=$(CHANNEL_ECO_FLAT_TARGETS)
else ifeq ($(CHANNEL_ECO),vt)
CHANNEL_ECO_STEP = $(CHANNEL_BIG) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_vt.tcl RUN_LOG_NAME_STEM=5_2_route_eco_vt \
	ECO_INPUT=5_2_route_mend.odb ECO_OUTPUT=5_2_route.odb ECO_REPORT=$(abspath $(BUILD))/sar_channel/eco_vt.txt \
	ECO_SDC=$(CURDIR)/sdc/sar_channel.func.sdc ECO_SETUP_MARGIN=$(CHANNEL_ECO_SETUP_MARGIN) ECO_HOLD_FLOOR=$(CHANNEL_ECO_HOLD_FLOOR)
else
CHANNEL_ECO_STEP = cp $(CHANNEL_RESULTS)/5_2_route_mend.odb $(CHANNEL_RESULTS)/5_2_route.odb
endif

eco-sar_channel: route-sar_channel
	$(STAGE) $(CHANNEL_STAMPS)/eco.sha $(CHANNEL_STAMPS)/route.sha $(CHANNEL_RESULTS)/5_route.odb \
	  "rm -f $(CHANNEL_RESULTS)/5_2_route_mend.odb $(CHANNEL_RESULTS)/5_2_route.odb $(CHANNEL_RESULTS)/5_route.odb \
	  && $(CHANNEL_ROUTE_MEND_STEP) \
	  && test -f $(CHANNEL_RESULTS)/5_2_route_mend.odb \
	  && $(CHANNEL_ECO_STEP) \
	  && test -f $(CHANNEL_RESULTS)/5_2_route.odb \
	  && $(CHANNEL_BIG) do-5_3_fillcell do-5_route do-5_route.sdc" \
	  -- flow/common/route_mend.tcl flow/common/eco.tcl flow/common/hold_mend.tcl flow/common/wide_wires.tcl flow/common/eco_vt.tcl sdc/sar_channel.func.sdc \
	  $(CHANNEL_ECO_FLAT_TARGETS)

gds-sar_channel: eco-sar_channel
	$(STAGE) $(CHANNEL_STAMPS)/gds.sha $(CHANNEL_STAMPS)/eco.sha $(CHANNEL_RESULTS)/6_final.gds \
	  "$(CHANNEL_BIG) do-finish do-gds"

# the partition's views for the top, one OpenROAD run a corner; signoff also wants a typical view
# VIEWS_FROM picks the stage: placed for CI, which synthesizes the top only, final for the layout,
# so that the top is built against the partition's final timing from its synthesis on
VIEWS_FROM ?= final
CHANNEL_VIEWS := $(abspath $(BUILD))/sar_channel/views-$(VIEWS_FROM)

define channel_views
abstract-sar_channel-$(1): $(2)-sar_channel
	$$(STAGE) $$(CHANNEL_STAMPS)/abstract-$(1).sha $$(CHANNEL_STAMPS)/$(2).sha $$(abspath $$(BUILD))/sar_channel/views-$(1)/sar_channel_typical.lib \
	  "for corner in slow fast typical; do $$(CHANNEL) run RUN_SCRIPT=$$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$(1)_\$$$$corner \
	     ABSTRACT_ODB=$(3) ABSTRACT_CORNER=\$$$$corner ABSTRACT_DIR=$$(abspath $$(BUILD))/sar_channel/views-$(1) || exit 1; done" \
	  -- flow/common/abstract.tcl sdc/sar_channel.func.sdc
endef
$(eval $(call channel_views,placed,place,3_place.odb))
$(eval $(call channel_views,cts,cts,4_cts.odb))
$(eval $(call channel_views,final,gds,6_final.odb))

# ananas_sar
# TOP_THREADS=6 leaves room for the partition's eight when both levels are built side by side
TOP_THREADS ?= $(THREADS_BIG)
TOP := $(ORFS) DESIGN_CONFIG=flow/ananas_sar/config.mk WORK_HOME=$(BUILD)/ananas_sar NUM_CORES=$(TOP_THREADS) \
	CHANNEL_ABSTRACT=$(CHANNEL_VIEWS)
# TOP_PLAN_VIEWS=cts builds the top from synthesis to detailed routing against the partition's
# tree-stage views, so that it can start while the partition is routed; the ECO stage and all
# after it then time the routed top against the final views (VIEWS_FROM) and repair what they
# show. The partition's size and pins are fixed at its placement, so both views agree on them
TOP_PLAN_VIEWS ?= $(VIEWS_FROM)
TOP_PLAN := $(ORFS) DESIGN_CONFIG=flow/ananas_sar/config.mk WORK_HOME=$(BUILD)/ananas_sar NUM_CORES=$(TOP_THREADS) \
	CHANNEL_ABSTRACT=$(abspath $(BUILD))/sar_channel/views-$(TOP_PLAN_VIEWS)
TOP_RESULTS := $(BUILD)/ananas_sar/results/asap7/ananas_sar/base
TOP_STAMPS := $(BUILD)/ananas_sar/stamps
TOP_CONFIG := flow/ananas_sar/config.mk

synth-ananas_sar: abstract-sar_channel-$(TOP_PLAN_VIEWS)
	$(STAGE) $(TOP_STAMPS)/synth.sha $(CHANNEL_STAMPS)/abstract-$(TOP_PLAN_VIEWS).sha $(TOP_RESULTS)/1_synth.odb \
	  "$(TOP_PLAN) do-yosys-canonicalize do-yosys do-1_synth" \
	  -- $(RTL) sdc/ananas_sar.func.sdc $(TOP_CONFIG) flow/ananas_sar/synth.mk flow/ananas_sar/canonicalize.tcl flow/ananas_sar/post_synth.tcl flow/common/scan_swap.tcl

floorplan-ananas_sar: synth-ananas_sar
	$(STAGE) $(TOP_STAMPS)/floorplan.sha $(TOP_STAMPS)/synth.sha $(TOP_RESULTS)/2_floorplan.odb \
	  "$(TOP_PLAN) do-floorplan" \
	  -- flow/ananas_sar/floorplan.mk flow/ananas_sar/macros.tcl flow/ananas_sar/pins.tcl flow/ananas_sar/pdn.tcl

place-ananas_sar: floorplan-ananas_sar
	$(STAGE) $(TOP_STAMPS)/place.sha $(TOP_STAMPS)/floorplan.sha $(TOP_RESULTS)/3_place.odb \
	  "$(TOP_PLAN) do-place && cp $(TOP_RESULTS)/3_place.odb $(BUILD)/ananas_sar/placed.odb" \
	  -- flow/ananas_sar/place.mk flow/ananas_sar/post_global_place.tcl flow/ananas_sar/band_place.tcl flow/common/scan_stitch.tcl

cts-ananas_sar: place-ananas_sar
	$(STAGE) $(TOP_STAMPS)/cts.sha $(TOP_STAMPS)/place.sha $(TOP_RESULTS)/4_cts.odb \
	  "$(TOP_PLAN) do-cts" \
	  -- flow/ananas_sar/cts.mk flow/ananas_sar/clock_prepare.tcl flow/ananas_sar/clock_finish.tcl \
	  flow/common/clock_pad.tcl flow/common/scan_order.tcl flow/common/post_cts.tcl sdc/ananas_sar.func.sdc

grt-ananas_sar: cts-ananas_sar
	$(STAGE) $(TOP_STAMPS)/grt.sha $(TOP_STAMPS)/cts.sha $(TOP_RESULTS)/5_1_grt.odb \
	  "$(TOP_PLAN) do-5_1_grt" \
	  -- flow/ananas_sar/route.mk flow/ananas_sar/fastroute.tcl flow/ananas_sar/layer_rc.tcl

# the top's router stops after repair pass number TOP_ROUTE_PASSES and skips the antenna rounds
TOP_ROUTE_PASSES ?= 8

route-ananas_sar: grt-ananas_sar
	$(STAGE) $(TOP_STAMPS)/route.sha $(TOP_STAMPS)/grt.sha $(TOP_RESULTS)/5_2_route_drt.odb \
	  "$(TOP_PLAN) DETAILED_ROUTE_END_ITERATION=$(TOP_ROUTE_PASSES) SKIP_ANTENNA_REPAIR_POST_DRT=1 do-5_2_route \
	  && cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_drt.odb"

# hold ECO on the routed database before the filler cells (flow/common/eco.tcl): the router's
# database stays as 5_2_route_drt.odb, and 5_2_route.odb is written only by a finished ECO. Its
# extraction runs in a session of its own and existing cells stay where they are, so the router
# reroutes only the nets of added or changed cells (run 16: 397 hold buffers, 0 violations left,
# 76 minutes and 24 GB on four threads); TOP_ECO=0 takes the router's database as it is
TOP_ECO ?= 1
TOP_ECO_HOLD_MARGIN ?= 4
# no pass cap that leaves violations: run 24's ECO stopped at its fourth pass with 3 left on a
# clock trunk (the router stops by itself once it has none)
TOP_ECO_ROUTE_PASSES ?= 64
ifeq ($(TOP_ECO),1)
TOP_ECO_STEP = $(TOP) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco \
	ECO_INPUT=5_2_route_drt.odb ECO_REPORT=$(abspath $(BUILD))/ananas_sar/eco.txt \
	ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_ROUTE_PASSES=$(TOP_ECO_ROUTE_PASSES) ECO_SLEW_MEND=1 \
	ECO_SETUP_REPAIR=1 ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN)
else
TOP_ECO_STEP = cp $(TOP_RESULTS)/5_2_route_drt.odb $(TOP_RESULTS)/5_2_route.odb
endif

eco-ananas_sar: route-ananas_sar abstract-sar_channel-$(VIEWS_FROM)
	$(STAGE) $(TOP_STAMPS)/eco.sha $(TOP_STAMPS)/route.sha $(TOP_RESULTS)/5_route.odb \
	  "rm -f $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_route.odb \
	  && $(TOP_ECO_STEP) \
	  && test -f $(TOP_RESULTS)/5_2_route.odb \
	  && $(TOP) do-5_3_fillcell do-5_route do-5_route.sdc" \
	  -- flow/common/eco.tcl flow/common/hold_mend.tcl flow/common/slew_mend.tcl flow/common/wide_wires.tcl \
	  $(CHANNEL_STAMPS)/abstract-$(VIEWS_FROM).sha

# setup ECO by threshold swaps after the hold ECO and the filler cells (flow/common/eco_vt.tcl, as
# the partition's ECO stage), timed with the project's SDC as sign-off reads it; it moves no pin or
# wire. Run 24 came out of detailed routing with the pool's read paths (SRAM rd_out into read_data)
# at -36.7 ps, extracted, against +5.9 ps at global route
TOP_ECO_SETUP_MARGIN ?= 3
TOP_ECO_HOLD_FLOOR ?= 2

vt-ananas_sar: eco-ananas_sar
	$(STAGE) $(TOP_STAMPS)/vt.sha $(TOP_STAMPS)/eco.sha $(abspath $(BUILD))/ananas_sar/eco_vt.txt \
	  "$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_route_eco_vt \
	  ECO_INPUT=5_route.odb ECO_OUTPUT=5_route.odb ECO_REPORT=$(abspath $(BUILD))/ananas_sar/eco_vt.txt \
	  ECO_SDC=$(CURDIR)/sdc/ananas_sar.func.sdc ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_FLOOR=$(TOP_ECO_HOLD_FLOOR) \
	  ECO_VT_FLOPS=1" \
	  -- flow/common/eco_vt.tcl sdc/ananas_sar.func.sdc

# the partitions' layout comes from the partition's own GDS, which the merge needs by name
gds-ananas_sar: vt-ananas_sar gds-sar_channel
	$(STAGE) $(TOP_STAMPS)/gds.sha $(TOP_STAMPS)/vt.sha $(TOP_RESULTS)/6_final.gds \
	  "$(TOP) ADDITIONAL_GDS=$(abspath $(CHANNEL_RESULTS))/6_final.gds do-finish do-gds" \
	  -- $(CHANNEL_STAMPS)/gds.sha

# hand-off views for chip integration, both levels from their final databases: GDS, LEF, Liberty at
# SS, FF and TT, netlist, SPEF and each mode's SDC, each then read back by the tool that consumes it
HANDOFF = $(BUILD)/handoff
TOP_VIEWS = $(abspath $(BUILD))/ananas_sar/views-final
# the top's typical view must time the partitions by their typical view, where ADDITIONAL_LIBS names the slow one
TOP_TYPICAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(CHANNEL_VIEWS)/sar_channel_typical.lib

handoff: gds-ananas_sar abstract-sar_channel-final
	for corner in slow fast; do $(TOP) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_final_$$corner \
	  ABSTRACT_ODB=6_final.odb ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(TOP_VIEWS) || exit 1; done
	$(TOP) ADDITIONAL_LIBS='$(TOP_TYPICAL_LIBS)' run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_final_typical ABSTRACT_ODB=6_final.odb ABSTRACT_CORNER=typical ABSTRACT_DIR=$(TOP_VIEWS)
	scripts/handoff/deliver.sh sar_channel $(CHANNEL_RESULTS) $(CHANNEL_VIEWS) $(HANDOFF)/sar_channel
	scripts/handoff/deliver.sh ananas_sar $(TOP_RESULTS) $(TOP_VIEWS) $(HANDOFF)/ananas_sar $(HANDOFF)/sar_channel
	$(MAKE) --no-print-directory handoff-readback

# the read-back alone, on any delivery: make handoff-readback HANDOFF=folder
handoff-readback:
	status=0; \
	THREADS=$(THREADS_CI) scripts/handoff/readback.sh sar_channel $(HANDOFF)/sar_channel || status=1; \
	THREADS=$(THREADS_CI) scripts/handoff/readback.sh ananas_sar $(HANDOFF)/ananas_sar $(HANDOFF)/sar_channel || status=1; \
	exit $$status

# sign-off: both levels from a clean checkout to GDS, the command at each, and the project's own checks
SIGNOFF_OUT = $(BUILD)/signoff

signoff: signoff-sar_channel signoff-ananas_sar checks ir-sum

signoff-sar_channel: gds-sar_channel
	signoff run signoff/sar_channel.toml -D build=$(BUILD) -j $(THREADS_BIG) --out $(SIGNOFF_OUT)/sar_channel

signoff-ananas_sar: gds-ananas_sar abstract-sar_channel-final
	signoff run signoff/ananas_sar.toml -D build=$(BUILD) -j $(THREADS_BIG) --out $(SIGNOFF_OUT)/ananas_sar

checks: scan-shift four-state slvt-share flat-timing clock-figures check-floorplan-final

# both levels' worst static drops added per rail, against the block's 2%
ir-sum: signoff-sar_channel signoff-ananas_sar
	python3 scripts/ir_sum.py --partition $(SIGNOFF_OUT)/sar_channel/report.json --top $(SIGNOFF_OUT)/ananas_sar/report.json

scan-shift: gds-sar_channel gds-ananas_sar
	tests/scan_shift/run.sh -w $(BUILD)/scan_shift/sar_channel sar_channel $(CHANNEL_RESULTS)/6_final.odb
	tests/scan_shift/run.sh -w $(BUILD)/scan_shift/ananas_sar ananas_sar $(TOP_RESULTS)/6_final.odb $(CHANNEL_RESULTS)/6_final.odb

four-state:
	tests/four_state/run.sh -w $(BUILD)/four_state/rtl rtl

slvt-share: gds-sar_channel gds-ananas_sar
	python3 scripts/slvt_share.py $(CHANNEL_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.v

# flat timing across the hierarchy in sta, one session a mode and corner, from each level's final
# netlist and SPEF; the partition's SPEF is read once for each instance
FLAT = FLAT_TOP_NETLIST=$(TOP_RESULTS)/6_final.v FLAT_PARTITION_NETLIST=$(CHANNEL_RESULTS)/6_final.v \
	FLAT_TOP_SPEF=$(TOP_RESULTS)/6_final.spef FLAT_PARTITION_SPEF=$(CHANNEL_RESULTS)/6_final.spef \
	FLAT_THREADS=$(THREADS_CI)

flat-timing: gds-sar_channel gds-ananas_sar
	mkdir -p $(BUILD)/flat
	status=0; for mode in func shift; do for corner in slow fast; do \
	  $(FLAT) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(BUILD)/flat/timing-$$mode-$$corner.txt \
	    FLAT_REPORT=$(BUILD)/flat/timing-$$mode-$$corner.rpt sta -no_init -no_splash -exit scripts/flat_timing.tcl \
	    || status=1; done; done; exit $$status

# the partition's flat targets (flow/sar_channel/flat_targets.tcl) from both levels' final
# databases: capture pins inside the partitions below 5 ps in flat timing get, as clock
# uncertainty in the partition's ECO, what the top takes from their paths (hold on the crossings
# whose launch and capture take the top's separate core and divided trunks, setup on link inputs)
FLAT_TARGET_PS ?= 5
flat-targets: gds-sar_channel gds-ananas_sar
	mkdir -p $(BUILD)/flat
	for corner in slow fast; do \
	  $(FLAT) FLAT_CORNER=$$corner FLAT_OUT=$(BUILD)/flat/targets-$$corner.log FLAT_TARGET_PS=$(FLAT_TARGET_PS) \
	    FLAT_TARGETS_OUT=$(BUILD)/flat/targets-$$corner.txt sta -no_init -no_splash -exit scripts/flat_targets.tcl \
	  && $(FLAT) FLAT_ALONE=1 FLAT_CORNER=$$corner FLAT_OUT=$(BUILD)/flat/targets-alone-$$corner.log \
	    FLAT_TARGETS_FROM=$(BUILD)/flat/targets-$$corner.txt FLAT_TARGETS_OUT=$(BUILD)/flat/targets-alone-$$corner.txt \
	    sta -no_init -no_splash -exit scripts/flat_targets.tcl \
	  || exit 1; done
	scripts/flat_targets.py $(FLAT_TARGET_PS) flow/sar_channel/flat_targets.tcl \
	  $(BUILD)/flat/targets-slow.txt $(BUILD)/flat/targets-alone-slow.txt \
	  $(BUILD)/flat/targets-fast.txt $(BUILD)/flat/targets-alone-fast.txt

clock-figures: gds-sar_channel gds-ananas_sar
	mkdir -p $(BUILD)/flat
	status=0; for corner in slow fast; do \
	  $(FLAT) FLAT_CORNER=$$corner FLAT_OUT=$(BUILD)/flat/clocks-$$corner.txt \
	    sta -no_init -no_splash -exit scripts/clock_figures.tcl || status=1; done; exit $$status

check-floorplan-final: gds-sar_channel gds-ananas_sar
	$(CHANNEL) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_final \
	  CHECK_ODB=6_final.odb CHECK_SETTINGS=$(CURDIR)/flow/sar_channel/targets.tcl
	$(TOP) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_final \
	  CHECK_ODB=6_final.odb CHECK_SETTINGS=$(CURDIR)/flow/ananas_sar/targets.tcl

# checks held to every landing
ci-flow: place-sar_channel
	$(CHANNEL) run RUN_SCRIPT=$(CURDIR)/flow/common/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks CHECK_ODB=3_place.odb
	$(MAKE) --no-print-directory check-floorplan

# CHECK_CONFIG=tests/cases/sar_channel_routing_m7.mk shows the check failing
CHECK_CONFIG ?= $(CHANNEL_CONFIG)

check-floorplan: place-sar_channel
	$(CHANNEL) DESIGN_CONFIG=$(CHECK_CONFIG) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=3_place.odb CHECK_SETTINGS=$(CURDIR)/flow/sar_channel/targets.tcl

check-floorplan-ananas_sar: place-ananas_sar
	$(TOP) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=3_place.odb CHECK_SETTINGS=$(CURDIR)/flow/ananas_sar/targets.tcl

timing-ananas_sar:
	$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl RUN_LOG_NAME_STEM=timing_$(REPORT_STAGE) \
	  REPORT_ODB=$(REPORT_STAGE).odb REPORT_SDC=$(CURDIR)/sdc/ananas_sar.func.sdc \
	  REPORT_OUT=$(abspath $(BUILD))/ananas_sar/timing-$(REPORT_STAGE).txt IMAGE=$(abspath $(BUILD))/ananas_sar/$(REPORT_STAGE).png

early: early-sar_channel early-ananas_sar

early-sar_channel: place-sar_channel
	signoff run signoff/sar_channel.toml -D build=$(BUILD) --early $(BUILD)/sar_channel/placed.odb --out $(BUILD)/early-sar_channel

early-ananas_sar: place-ananas_sar
	signoff run signoff/ananas_sar.toml -D build=$(BUILD) -D views=views-$(VIEWS_FROM) --early $(BUILD)/ananas_sar/placed.odb \
	  --out $(BUILD)/early-ananas_sar

model:
	$(MAKE) -C model

# the test command of every landing: its parts side by side (scripts/ci_parts.sh), since they are
# independent once the partition is placed
ci:
	scripts/ci_parts.sh $(BUILD)

ci-bench: ci-bench-sar_channel ci-bench-ananas_sar

ci-bench-sar_channel:
	signoff run signoff/sar_channel.toml --only lock,design,bench --out $(BUILD)/ci-sar_channel

ci-bench-ananas_sar:
	signoff run signoff/ananas_sar.toml --only lock,design,bench,coverage,mutants -j $(THREADS_CI) --out $(BUILD)/ci-ananas_sar

ci-top: place-sar_channel
	$(MAKE) --no-print-directory VIEWS_FROM=placed early-ananas_sar-synth

# the top is not placed in CI, so its constraints are held to the synthesized netlist
early-ananas_sar-synth: synth-ananas_sar
	signoff run signoff/ananas_sar.toml -D build=$(BUILD) -D views=views-$(VIEWS_FROM) --early $(TOP_RESULTS)/1_2_yosys.v \
	  --out $(BUILD)/early-ananas_sar-synth

# small layout pictures of the placed levels, cells coloured by unit
picture-sar_channel: place-sar_channel
	$(CHANNEL) run RUN_SCRIPT=$(CURDIR)/flow/common/picture.tcl RUN_LOG_NAME_STEM=picture \
	  PICTURE_ODB=3_place.odb PICTURE_BOXES=$(abspath $(BUILD))/sar_channel/boxes.txt
	python3 scripts/picture.py $(BUILD)/sar_channel/boxes.txt $(BUILD)/sar_channel/placed-units.png 400

picture-ananas_sar: place-ananas_sar
	$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/common/picture.tcl RUN_LOG_NAME_STEM=picture \
	  PICTURE_ODB=3_place.odb PICTURE_BOXES=$(abspath $(BUILD))/ananas_sar/boxes.txt
	python3 scripts/picture.py $(BUILD)/ananas_sar/boxes.txt $(BUILD)/ananas_sar/placed-units.png 800

# routed trial of the longest clk_core trunk on an empty die (run 12): each variant alone and between
# grounded neighbours, in sign-off's extraction and with width-scaled resistance
TRUNK_TRIAL = $(abspath $(BUILD))/trunk_trial
TRUNK_RUNS = for neighbours in 0 1; do for scaled in 0 1; do \
	  TRUNK_NEIGHBOURS=$$neighbours TRUNK_WIDTH_RESISTANCE=$$scaled TRUNK_THREADS=$(THREADS_CI) \
	  TRUNK_OUT=$(TRUNK_TRIAL)/$(1)-$$neighbours$$scaled openroad -exit flow/ananas_sar/trunk_trial.tcl \
	  > $(TRUNK_TRIAL)/$(1)-$$neighbours$$scaled.log || exit 1; done; done

trunk-trial:
	mkdir -p $(TRUNK_TRIAL)
	$(call TRUNK_RUNS,baseline)
	export TRUNK_BUFFER=BUFx16f_ASAP7_75t_SL TRUNK_STEP=150 TRUNK_WIDTH=0.064 TRUNK_SPACING=0.064; $(call TRUNK_RUNS,plan_x16f)
	export TRUNK_STEP=150 TRUNK_WIDTH=0.064 TRUNK_SPACING=0.064; $(call TRUNK_RUNS,plan_x12f)
	export TRUNK_STEP=150 TRUNK_WIDTH=0.160 TRUNK_SPACING=0.064; $(call TRUNK_RUNS,allowed_x12f)
	cat $(TRUNK_TRIAL)/*/summary.txt
