# the north edge carries about 1,100 pins on M3 and M5, where the platform's 25% reserve left
# 20 gcells over capacity with the layers a quarter used, so the reserve is smaller above M2
# the floorplan stores the platform's values, so these are set again before global routing
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) 0.15
