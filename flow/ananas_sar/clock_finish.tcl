set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sar_channel"} {
    lappend partitions $inst
  }
}

# each SRAM clock pin gets a buffer of its own beside it, fed from the net that feeds the nearest
# leaf buffer of the register trees, so that it switches with that leaf's flip-flops
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*clk_core_regs_* [$inst getName]]} {
    lappend leaves $inst
  }
}
if {![llength $leaves]} {
  utl::error FLW 922 "no leaf buffers of the register trees to take the SRAM clock pins"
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
  set buffer [odb::dbInst_create $block [$best getMaster] "[$sram getName]_clock"]
  set net [odb::dbNet_create $block "[$sram getName]_clock_out"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  [$sram findITerm clk] connect $net
  $buffer setLocation [expr {[$pin xMin] + round(([$sram getOrient] eq "MY" ? -3 : 2) * $micron)}] [$pin yMin]
  $buffer setPlacementStatus PLACED
  utl::info FLW 923 "[$sram getName] clock beside its pin, fed with [$best getName], [expr {$best_distance / $micron}] um away"
}

# the partitions' flip-flops sit their own tree's insertion behind their clock pins, which the tree
# builder does not see, so each register tree and the pclk tree get a delay chain at their root
# until their mean arrival at the slow corner meets the partitions' mean
set ::clock_tree_built 1
source $::env(CLOCKED_SDC)
estimate_parasitics -placement

# the mean of the view's earliest and latest rise, as the SDC's port budgets take it. Padding to
# the latest (run 43) put the top's registers 51 ps behind the partitions' mean at SS, which the
# link_rx input budget paid for in setup
set library [open $::env(CHANNEL_ABSTRACT)/sar_channel_slow.lib]
set text [read $library]
close $library
if {![regexp {pin\("clk_core"\).*?min_clock_tree_path;.*?cell_rise[^\n]*\n[^\n]*values\("([0-9.]+)"\).*?max_clock_tree_path;.*?cell_rise[^\n]*\n[^\n]*values\("([0-9.]+)"\)} \
  $text -> earliest latest]} {
  utl::error FLW 928 "no clk_core insertion in the partition's slow view"
}
set insertion [expr {($earliest + $latest) / 2.0}]
utl::info FLW 939 "partition clk_core insertion in its slow view: $earliest to $latest ps, mean $insertion ps"
# a view written before the partition's tree holds the unbuffered net's delay (13.6 ns on the
# placed view of run 14), which no padding can meet
if {$insertion > 941.1765} {
  utl::error FLW 942 "the partition's view gives $insertion ps of insertion: build the top against the views of its clock tree or later (VIEWS_FROM=cts)"
}

proc partitions_mean {partitions insertion} {
  set total 0.0
  foreach partition $partitions {
    set total [expr {$total + [get_property [get_pins [$partition getName]/clk_core] arrival_max_rise] + $insertion}]
  }
  return [expr {$total / [llength $partitions]}]
}

source $::env(FLOW_DIR)/common/clock_pad.tcl

set target [partitions_mean $partitions $insertion]
foreach net_name $::register_nets {
  pad_tree $net_name $target "register tree $net_name"
}
# pclk's registers stand at the core mean too, because in shift their clock is the core pin's
pad_tree $::pclk_net $target "pclk tree"

# the top's chains in tree order too, as in the partition: run 25's hold repair at global route
# left u_pool/read_data[37] SI at -32.0 ps on a scan link that placement order had drawn between
# registers of different leaves
source $::env(FLOW_DIR)/common/scan_order.tcl

source $::env(FLOW_DIR)/common/post_cts.tcl
