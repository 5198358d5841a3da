proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# mean clock arrival at the register clock pins below a net, through the tree's buffers and gates
proc tree_mean {net_name} {
  set times {}
  set pending [list [[ord::get_db_block] findNet $net_name]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    # the tree builder's dummy loads are buffers with no output net
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(DFF|SDF|DHL|DLL|fakeram)} $master]} {
        lappend times [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      }
    }
  }
  if {![llength $times]} {
    utl::error FLW 940 "no register clock pins below $net_name"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# delay buffers between a tree's root net and its driver, until the tree's mean reaches target
set ::delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ::delays 0
proc pad_tree {net_name target label} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  set output [driver_of $net]
  if {$output ne "NULL"} {
    lassign [[$output getInst] getLocation] x y
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set x [$box xMin]
    set y [expr {[$box yMin] - round(2 * $micron)}]
  }
  set added 0
  for {set round 0} {$round < 40} {incr round} {
    set gap [expr {$target - [tree_mean $net_name]}]
    if {$gap < 10} {
      break
    }
    for {set step 0} {$step < max(1, int($gap / 30))} {incr step} {
      set output [driver_of $net]
      set buffer [odb::dbInst_create $block $::delay_master clock_delay_$::delays]
      set upstream [odb::dbNet_create $block clock_delay_${::delays}_in]
      $upstream setSigType CLOCK
      if {$output ne "NULL"} {
        $output disconnect
        $output connect $upstream
      } else {
        # a net driven by a port: the port moves to the new net, which takes the port's name, since
        # a netlist names a port's net after the port (run 18 kept the name on the tree's net, and
        # its netlist had the delay chain's last buffer fighting the port on clk_div2 and clk_div4)
        [lindex [$net getBTerms] 0] connect $upstream
        set port_name [$net getName]
        $net rename "${port_name}_padded"
        $upstream rename $port_name
      }
      [$buffer findITerm A] connect $upstream
      [$buffer findITerm Y] connect $net
      $buffer setLocation [expr {$x + round(($added % 10) * 0.9 * $micron)}] [expr {$y + round(($added / 10 + 1) * 0.27 * $micron)}]
      $buffer setPlacementStatus PLACED
      incr ::delays
      incr added
    }
    estimate_parasitics -placement
  }
  utl::info FLW 925 "$label: $added delay buffers, mean [format %.1f [tree_mean $net_name]] ps against [format %.1f $target] ps"
}

