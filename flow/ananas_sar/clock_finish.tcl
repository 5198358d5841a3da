set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# divided trunks: a copy of the clk_core trunk to the partitions, root buffer included, buffer for
# buffer on each divided clock's gate, so that both reach the partition pins through matched trunks
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sar_channel"} {
    lappend partitions $inst
  }
}
set port_net [[$block findBTerm clk_core] getNet]
set offset 0
foreach clock {clk_div2 clk_div4} source [lmap name $::divided_nets {$block findNet $name}] {
  incr offset
  set copies {}
  foreach partition $partitions {
    set chain {}
    set net [[$partition findITerm clk_core] getNet]
    while {$net ne $port_net} {
      set buffer [[driver_of $net] getInst]
      set chain [linsert $chain 0 $buffer]
      set net [[$buffer findITerm A] getNet]
    }
    set upstream $source
    foreach buffer $chain {
      set name [$buffer getName]
      if {![dict exists $copies $name]} {
        set copy [odb::dbInst_create $block [$buffer getMaster] ${clock}_trunk_[dict size $copies]]
        lassign [$buffer getLocation] x y
        $copy setLocation [expr {$x + round(1.5 * $offset * $micron)}] $y
        $copy setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${clock}_trunk_[dict size $copies]]
        $net setSigType CLOCK
        [$copy findITerm A] connect $upstream
        [$copy findITerm Y] connect $net
        dict set copies $name $net
      }
      set upstream [dict get $copies $name]
    }
    [$partition findITerm $clock] disconnect
    [$partition findITerm $clock] connect $upstream
  }
  utl::info FLW 924 "$clock trunk: [dict size $copies] buffers copied from the clk_core trunk"
}

# each SRAM clock pin onto the nearest leaf buffer of the register tree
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
