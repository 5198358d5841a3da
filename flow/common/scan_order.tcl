# chains stitched at placement follow place alone, so most links join registers whose clock paths
# part at the port or above the clock gates, and each shift path then carries the derates of both
# (run 21 record: 8,664 of 10,704 hold buffers on scan links). After the tree is built each run of
# flip-flops between ports and lockup latches is put in tree order; its members stay the same
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# the load that carries a chain on from a net: a scan input, a lockup latch, or a buffer towards
# either or towards the scan_out port. A link may pass many repeaters: at the top a register of the
# pool's return data drives its partition pin through the long-wire buffers of placement, and in
# run 27 the next flip-flop of its chain hung more than 8 of them behind it
proc chain_load {net depth} {
  if {$net eq "NULL" || $depth > 64} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_scan_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match DLL* [[[$iterm getInst] getMaster] getName]]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_repeater $inst]
        && [chain_load [[$inst findITerm Y] getNet] [expr {$depth + 1}]] ne ""} {
      return $iterm
    }
  }
  return ""
}

# a buffer between runs may be moved only if it feeds the chain alone
proc scan_only {load} {
  if {$load eq "" || [string match *BTerm* $load] || ![is_repeater [$load getInst]]} {
    return 1
  }
  set net [[[$load getInst] findITerm Y] getNet]
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  expr {$loads == 1 && [scan_only [chain_load $net 0]]}
}

# runs of flip-flops linked output to input directly, from each scan_in port
proc scan_runs {} {
  set runs {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match {scan_in\[*\]} [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    set run {}
    for {set step 0} {$step < 1000000} {incr step} {
      set load [chain_load $net 0]
      if {$load eq "" || [string match *BTerm* $load]} {
        break
      }
      set inst [$load getInst]
      if {[is_scan_flop $inst] && [$load getNet] eq $net} {
        lappend run $inst
        set net [[$inst findITerm QN] getNet]
        continue
      }
      if {[llength $run]} {
        lappend runs [list $run $load]
      }
      set run {}
      if {[is_scan_flop $inst]} {
        lappend run $inst
        set net [[$inst findITerm QN] getNet]
      } elseif {[string match DLL* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm Q] getNet]
      } else {
        set net [[$inst findITerm Y] getNet]
      }
    }
    if {[llength $run]} {
      lappend runs [list $run $load]
    }
  }
  return $runs
}

# tree position of every register, children ranked by place
array set ::scan_tree_key {}
foreach clock {clk_core clk_div2 clk_div4} {
  # the top has clk_core alone as a port; its divided trees hang below the gates on that tree
  if {[$block findBTerm $clock] eq "NULL"} {
    continue
  }
  set pending [list [list [[$block findBTerm $clock] getNet] $clock]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net key
    if {$net eq "NULL"} {
      continue
    }
    set children {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        lassign [$inst getLocation] x y
        lappend children [list $x $y [[$inst findITerm Y] getNet]]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lassign [$inst getLocation] x y
        lappend children [list $x $y [[$inst findITerm GCLK] getNet]]
      } else {
        set ::scan_tree_key([$inst getName]) $key
      }
    }
    set rank 0
    foreach child [lsort -integer -index 0 [lsort -integer -index 1 $children]] {
      lappend pending [list [lindex $child 2] "$key.[format %04d $rank]"]
      incr rank
    }
  }
}

# serpentine through rows of 5.4 um inside a leaf, as the stitch does
set ::scan_band_height [expr {round(5.4 * $micron)}]
proc order_key {inst} {
  lassign [$inst getLocation] x y
  set band [expr {$y / $::scan_band_height}]
  set along [expr {$band % 2 ? 100000000 - $x : $x}]
  set name [$inst getName]
  set key [expr {[info exists ::scan_tree_key($name)] ? $::scan_tree_key($name) : "~"}]
  return [format "%s|%06d|%09d" $key $band $along]
}

proc link_length {members} {
  set total 0
  foreach a [lrange $members 0 end-1] b [lrange $members 1 end] {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    incr total [expr {abs($ax - $bx) + abs($ay - $by)}]
  }
  return $total
}

set flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr flops
  }
}

set runs [scan_runs]
set before 0
set after 0
set ordered 0
set pinned 0
foreach item $runs {
  lassign $item members exit
  incr ordered [llength $members]
  incr before [link_length $members]
  if {[llength $members] < 3} {
    incr after [link_length $members]
    continue
  }

  if {$exit eq ""} {
    utl::error FLW 954 "scan chain run from [[lindex $members 0] getName] ends at [[lindex $members end] getName] without a scan input, lockup latch or scan_out port behind it"
  }
  # the run's last flip-flop stays last where the exit also drives other logic
  set keep_last [expr {[string match *BTerm* $exit] || ![scan_only $exit]}]
  if {[info exists ::env(SCAN_ORDER_DEBUG)]} {
    puts "RUN [llength $members] first [[lindex $members 0] getName] exit [expr {[string match *BTerm* $exit] ? "port" : "[[$exit getInst] getName]/[[$exit getMTerm] getName]"}] keep_last $keep_last"
  }
  set sortable [expr {$keep_last ? [lrange $members 0 end-1] : $members}]
  set keyed {}
  foreach inst $sortable {
    lappend keyed [list [order_key $inst] $inst]
  }
  set order {}
  foreach entry [lsort -index 0 $keyed] {
    lappend order [lindex $entry 1]
  }
  if {$keep_last} {
    lappend order [lindex $members end]
    incr pinned
  }
  # a chain never ends on a synchronizer's first stage, so the last flip-flop that is none moves to
  # the end. A swap with the one before it was not enough where two first stages stood last (run 43's
  # top, chain 19: u_regs/u_running_sync.stage1 and u_regs/u_ack_sync.stage1)
  if {[string match *stage1* [[lindex $order end] getName]]} {
    for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
      if {![string match *stage1* [[lindex $order $index] getName]]} {
        break
      }
    }
    if {$index < 0} {
      utl::error FLW 955 "scan chain run from [[lindex $order 0] getName] holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  }

  set input [[[lindex $members 0] findITerm SI] getNet]
  foreach inst $members {
    [$inst findITerm SI] disconnect
  }
  if {!$keep_last} {
    $exit disconnect
  }
  set net $input
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  if {!$keep_last} {
    $exit connect $net
  }
  incr after [link_length $order]
}

# every chain must still reach every scan flip-flop once
set reached 0
foreach item [scan_runs] {
  incr reached [llength [lindex $item 0]]
}
if {$ordered != $flops || $reached != $flops} {
  utl::error FLW 952 "scan chains reach $ordered flip-flops before and $reached after reordering, of $flops"
}
utl::info FLW 953 "scan chains in clock tree order: [llength $runs] runs ($pinned with a fixed end),\
  $flops flip-flops, links [format %.0f [expr {$before / double($micron)}]] um before,\
  [format %.0f [expr {$after / double($micron)}]] um after"
