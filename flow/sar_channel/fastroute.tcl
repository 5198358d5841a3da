# the floorplan stores the platform's values, so the reserve is set again before global routing.
# The first detailed route (run 06) left 38,456 violations, three quarters of them on M2 and M3,
# which carried three quarters of the wire while M5 and M6 were nearly empty, so M2 keeps half its
# tracks for pin access and M3 about a third away from the north edge.
# The north edge carries about 1,100 pins on M3 and M5: a 25% reserve above M2 left 20 gcells over
# capacity there (run 06), and 15% left ten next to the clock pins (run 07), so the band along that
# edge keeps 10%
# With SYNTH_OPT_HIER and the arrays mapped before synthesis, the netlist of run 10 left 18 gcell
# edges over capacity in the band's last row (M3 and M5, up to 28 nets for 24 tracks beside dense
# pins), and the incremental route after repair stops on any overflow. The band therefore keeps no
# reserve on the vertical layers M3 and M5, which carry its pins; below it the reserve is as before.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0
set_global_routing_layer_adjustment M5 0
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M6 0.10
# FastRoute reduces the capacity of a region's edges further by the given share: 0.325 leaves M3
# about 68% below the band and 0.10 leaves M5 90%, as the layer adjustments did before
lassign [ord::get_die_area] die_left die_bottom die_right die_top
set below [list $die_left $die_bottom $die_right [expr {$die_top - 12}]]
set_global_routing_region_adjustment $below -layer M3 -adjustment 0.325
set_global_routing_region_adjustment $below -layer M5 -adjustment 0.10
