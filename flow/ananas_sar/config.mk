export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_DIR = $(PROJECT_DIR)/flow

export PLATFORM = asap7
export DESIGN_NAME = ananas_sar
export DESIGN_NICKNAME = ananas_sar

include $(FLOW_DIR)/ananas_sar/synth.mk
include $(FLOW_DIR)/ananas_sar/floorplan.mk
include $(FLOW_DIR)/ananas_sar/place.mk
include $(FLOW_DIR)/ananas_sar/cts.mk
include $(FLOW_DIR)/ananas_sar/route.mk
