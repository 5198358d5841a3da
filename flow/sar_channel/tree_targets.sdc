# the partition's SDC with the flat targets' clock uncertainty on its capture pins, read by the
# tree stage in place of the SDC alone (make CHANNEL_TREE_TARGETS=file)
source $::env(PROJECT_DIR)/sdc/sar_channel.func.sdc
source $::env(CHANNEL_TREE_TARGETS)
