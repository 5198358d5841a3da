export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_DIR = $(PROJECT_DIR)/flow

export PLATFORM = asap7
export DESIGN_NAME = sar_channel
export DESIGN_NICKNAME = sar_channel

include $(FLOW_DIR)/sar_channel/synth.mk
include $(FLOW_DIR)/sar_channel/floorplan.mk
include $(FLOW_DIR)/sar_channel/place.mk
include $(FLOW_DIR)/sar_channel/cts.mk
include $(FLOW_DIR)/sar_channel/route.mk
