# the partition's flow settings with the routing layer raised to the top's, which check_floorplan must refuse
include flow/sar_channel/config.mk
export MAX_ROUTING_LAYER = M7
