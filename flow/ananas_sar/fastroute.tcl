# clock nets on M4 to M7, with M4 and M6 both horizontal. Held to M5 to M7 in run 15, every clock
# net's horizontal run had M6 alone, and the three wide-rule trunks along the band's bottom rows
# left 4,437 gcells over capacity; run 11 had left them free from M4, and its trunk lay mostly on
# M4 and M5 (0.52 ps/um against 0.35 on M6 and M7 in the trial of run 12). The trunks keep their
# wide rule, defined on M6 and M7 only; whether they stay there is read at the next global route.
# The floorplan stores the platform's range, so it is set again here
set_routing_layers -clock M4-M7

# the trees' own nets route at single spacing: with a double-spacing rule on every clock net,
# congestion rounds on M6 and M7 ran for three hours. Only the trunks keep their rule
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && ![string match *_trunk* [$net getName]]} {
    $net setNonDefaultRule NULL
  }
}

# the stock stage routes again after its repair without -allow_congestion, so the few gcells that
# the first route leaves to the detailed router stopped run 20 there (GRT-0232); the incremental
# route takes the flag too, at its start as at its end (as other projects found for its start). In
# run 27 the route after the repair left 82 gcells over by at most 5 along the band's south rows,
# and at its end the stage found no global route to estimate from (EST-0005, after the antenna
# step, which route.mk now skips). The stage sources this file inside a procedure, hence the
# global names
if {[info commands ::orfs_global_route] eq ""} {
  rename ::global_route ::orfs_global_route
  proc ::global_route {args} {
    if {("-end_incremental" in $args || "-start_incremental" in $args) && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::orfs_global_route {*}$args]
  }
}
