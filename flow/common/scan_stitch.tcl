# chains through the SDFH flops, ordered by clock tree and then by place
# a chain that passes from one tree to the next gets a lockup latch on the launching clock
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

# the clock port or gate output at the top of a clock pin's tree
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return "undriven"
}

# flops by tree, trees in name order
set trees {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend trees [clock_root [$inst findITerm CLK]] $inst
}
if {![dict size $trees]} {
  utl::error FLW 911 "no SDFH flip-flops to stitch"
}

# serpentine through rows of 5.4 um, so neighbours in a chain are neighbours on the die
set band_height [expr {round(5.4 * [$block getDbUnitsPerMicron])}]
# trees rooted at a port come first, and those rooted at a cell (the top's pclk registers behind
# the bypass gate) last, so that every chain starts on a register that the port's input delay is
# timed against in func, where the flow repairs hold: run 24's chain 16 began on a pclk register,
# whose path from scan_in is a false crossing in func, and shift hold missed by 53.0 ps at SS
set port_trees {}
set cell_trees {}
foreach tree [lsort [dict keys $trees]] {
  if {[$block findBTerm $tree] ne "NULL"} {
    lappend port_trees $tree
  } else {
    lappend cell_trees $tree
  }
}
set ordered {}
foreach tree [concat $port_trees $cell_trees] {
  set keyed {}
  foreach inst [dict get $trees $tree] {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [list $tree [lindex $item 2]]
  }
  utl::info FLW 912 "scan tree $tree: [llength [dict get $trees $tree]] flip-flops"
}

set total [llength $ordered]
set length [expr {($total + $chain_count - 1) / $chain_count}]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set lockups 0

proc new_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    utl::error FLW 913 "net $name exists already"
  }
  return $net
}

# the RTL ties scan_out low; the chain's last stage drives it instead, through a port buffer
# as buffer_ports gives every other output, because the stitch comes after that step
proc drive_scan_out {block bterm net} {
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {!$loads && ![llength [$old getBTerms]]} {
      foreach iterm [$old getITerms] {
        set tie [$iterm getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $old
    }
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "${name}_buffer"]
  [$buffer findITerm A] connect $net
  set port_net [new_net $block "${name}_port"]
  [$buffer findITerm Y] connect $port_net
  $bterm connect $port_net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [$iterm getBBox]
      $buffer setLocation [$box xCenter] [$box yCenter]
      $buffer setPlacementStatus PLACED
    }
  }
}

# the chain's first stage hangs behind a port buffer, as buffer_ports gives every other input:
# the port's own buffer where it has one, else a new one beside the pin, because a scan_in the
# RTL leaves open has no net when buffer_ports runs
proc drive_from_scan_in {block bterm} {
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
          && [llength [$net getITerms]] == 1} {
        return [[$inst findITerm Y] getNet]
      }
    }
  } else {
    set net [new_net $block "[string map {[ _ ] {}} [$bterm getName]]_port"]
    $bterm connect $net
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "${name}_buffer"]
  # loads already on the port's net stay behind the buffer with the chain
  set out [new_net $block "${name}_buffered"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  set box [$bterm getBBox]
  $buffer setLocation [$box xCenter] [$box yCenter]
  $buffer setPlacementStatus PLACED
  return $out
}

set first 0
if {[info exists ::env(SCAN_FIRST_CHAIN)]} {
  set first $::env(SCAN_FIRST_CHAIN)
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

  # a chain never ends on a synchronizer's first stage
  set last [lindex $members end 1]
  if {[llength $members] > 1 && [string match *stage1* [$last getName]]} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }

  set port [expr {$first + $chain}]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 914 "scan_in\[$port\] or scan_out\[$port\] is missing"
  }
  set net [drive_from_scan_in $block $scan_in]

  set previous_tree [lindex $members 0 0]
  set previous_clock "NULL"
  set position 0
  foreach member $members {
    lassign $member tree inst
    if {$tree ne $previous_tree} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$position"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect $previous_clock
      set net [new_net $block "scan_lockup_${chain}_${position}_q"]
      [$latch findITerm Q] connect $net
      lassign [$inst getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      incr lockups
    }
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [new_net $block "scan_q_${chain}_$position"]
      [$inst findITerm QN] connect $net
    }
    set previous_tree $tree
    set previous_clock [[$inst findITerm CLK] getNet]
    incr position
  }

  drive_scan_out $block $scan_out $net
  utl::info FLW 915 "scan chain $chain: [llength $members] flip-flops"
}

# chains of the hardened partitions, which the RTL leaves open at the top, to their own scan_out ports
set port 0
if {[info exists ::env(SCAN_PARTITIONS)]} {
  foreach name $::env(SCAN_PARTITIONS) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 917 "partition $name not found"
    }
    for {set chain 0} {$chain < $chain_count} {incr chain} {
      set iterm [$inst findITerm "scan_out\[$chain\]"]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [new_net $block "${name}_scan_out_$chain"]
        $iterm connect $net
      }
      drive_scan_out $block [$block findBTerm "scan_out\[$port\]"] $net
      incr port
    }
  }
}

utl::info FLW 916 "scan stitch: $total flip-flops in $chain_count chains, $lockups lockup latches"
