# the top's own file stays out, so that a change at the top leaves the partition's stages current
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/sar_pkg.sv $(filter-out %/sar_pkg.sv %/ananas_sar.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/sdc/sar_channel.func.sdc
export CORNER = WC

# adders by ABC rather than the FA/HA map, three flavours with LVT for flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
# constants across the hierarchy: the realigners' tied in_drop otherwise leaves gates with a
# constant input whose nets repair skips, and their loads miss the slew limit
export SYNTH_OPT_HIER = 1
# arrays to flip-flops with their pointers kept by name (flow/common/canonicalize.tcl)
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/common/canonicalize.tcl

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# scan
export POST_SYNTH_TCL = $(FLOW_DIR)/common/scan_swap.tcl
export SCAN_CHAINS = 4

# corners of every OpenROAD step
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
