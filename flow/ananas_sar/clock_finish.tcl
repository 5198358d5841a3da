# each SRAM clock pin onto the nearest leaf buffer of the register tree
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*clk_core_root* [$inst getName]]} {
    lappend leaves $inst
  }
}
if {![llength $leaves]} {
  utl::error FLW 922 "no leaf buffers of clk_core_root to take the SRAM clock pins"
}
foreach entry $::sram_clock_pins {
  set sram [$block findInst [lindex $entry 0]]
  set pin [[$sram findITerm clk] getBBox]
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  [$sram findITerm clk] connect [[$best findITerm Y] getNet]
  utl::info FLW 923 "[$sram getName] clock on [$best getName], [expr {$best_distance / [$block getDbUnitsPerMicron]}] um away"
}

source $::env(FLOW_DIR)/common/post_cts.tcl
