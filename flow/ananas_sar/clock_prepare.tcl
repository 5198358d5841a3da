set block [ord::get_db_block]
set db [ord::get_db]
set_wire_rc -clock -layer M5

# clk_core pin on the west edge
set port_net [[$block findBTerm clk_core] getNet]
set pin_box [[$block findBTerm clk_core] getBBox]
set pin_x [$pin_box xMax]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set micron [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# a location on the nearest row's site grid, since firm cells are not legalized
proc place_firm {inst x y} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set distance [expr {abs([lindex [$row getOrigin] 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  lassign [$best getOrigin] origin_x origin_y
  set site [[$best getSite] getWidth]
  $inst setOrient [$best getOrient]
  $inst setLocation [expr {$origin_x + round(double($x - $origin_x) / $site) * $site}] $origin_y
  $inst setPlacementStatus FIRM
}

# cells from a divided clock's net back to the divider flip-flops and clk_core, through the mux gates
proc clock_cone {net port_net} {
  set cone {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq $port_net} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$inst in $cone || ![regexp {^(DFF|NAND|NOR|AND|OR|AO|OA)} $master]} {
      continue
    }
    lappend cone $inst
    if {[string match DFF* $master]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return $cone
}

# buffers that placement put between a divided clock's gate and the partitions come out,
# so that the tree builder sees every partition pin on the gate's own net
proc strip_buffers {net} {
  set driver [driver_of $net]
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set upstream [[$buffer findITerm A] getNet]
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $upstream
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $upstream
    set driver [driver_of $net]
  }
  return $net
}

# the divided clocks' nets at the partitions, and pclk's net two gates past its pin
# the pclk mux stays by its registers, and only the divider's cone moves to the clk_core pin
set ::clock_tree_nets [list clk_core_root]
foreach clock_pin {clk_div2 clk_div4} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sar_channel"} {
      set tree_net [strip_buffers [[$inst findITerm $clock_pin] getNet]]
    }
  }
  lappend ::clock_tree_nets [$tree_net getName]
}
set pclk_leg [[lindex [[[$block findBTerm pclk] getNet] getITerms] 0] getInst]
foreach iterm [[[output_of $pclk_leg] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set pclk_net [[output_of [$iterm getInst]] getNet]
  }
}
lappend ::clock_tree_nets [$pclk_net getName]

set divider {}
foreach name [lrange $::clock_tree_nets 1 2] {
  set divider [concat $divider [clock_cone [$block findNet $name] $port_net]]
}
set divider [lsort -unique $divider]
utl::info FLW 920 "clock divider and muxes: [llength $divider] cells moved to the clk_core pin"
utl::info FLW 921 "clock trees on: $::clock_tree_nets"

# divider and muxes in SLVT, next to the pin
set column 0
foreach inst $divider {
  set name [[$inst getMaster] getName]
  regsub {_ASAP7_75t_[RLS]+L?$} $name _ASAP7_75t_SL fast
  if {$fast ne $name && [$db findMaster $fast] ne "NULL"} {
    $inst swapMaster [$db findMaster $fast]
  }
  place_firm $inst [expr {$pin_x + round((3 + 1.62 * ($column % 6)) * $micron)}] \
    [expr {$pin_y + round((1.08 * ($column / 6) - 2) * $micron)}]
  incr column
}

# early tap: the divider flip-flops and the muxes' test legs take clk_core straight from the pin,
# and every other sink hangs on a root buffer whose net alone gets the balanced tree
set tap_net [odb::dbNet_create $block clk_core_tap]
$tap_net setSigType CLOCK
set root_net [odb::dbNet_create $block clk_core_root]
$root_net setSigType CLOCK
set root [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_SL] clock_root]
# firm, or the tree builder takes the root to the middle of its sinks and rebuffers the wire behind it
place_firm $root [expr {$pin_x + round(3 * $micron)}] [expr {$pin_y + round(2.16 * $micron)}]
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  $iterm disconnect
  if {$inst in $divider} {
    $iterm connect $tap_net
  } else {
    $iterm connect $root_net
  }
}
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
set tap [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_SL] clock_tap]
place_firm $tap [expr {$pin_x + round(3 * $micron)}] [expr {$pin_y - round(3.24 * $micron)}]
[$tap findITerm A] connect $port_net
[$tap findITerm Y] connect $tap_net

# the SRAMs' clock pins leave the tree builder, which would give them a macro tree of their own,
# and join the register tree after it is built
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set iterm [$inst findITerm clk]
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}


# the tree builder's own arguments and nets
# it skips a net whose only sinks are macros, so the divided trunks are copied from the core's after it
set ::divided_nets [lrange $::clock_tree_nets 1 2]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -clk_nets [concat [lindex $::clock_tree_nets 0] [lrange $::clock_tree_nets 3 end]]]
