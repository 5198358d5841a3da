# Slew at the far end of long routed nets, on the extracted database of the ECO stage.
#
# Run 26's sign-off found 32 pins over the 320 ps slew limit at SS, all at the far end of nets
# that the detailed router had taken around the SRAMs: u_pool/net24353 runs 291 um (163 um of it
# on M7) between a driver and four AO22 select pins 104 um away, which global route had on a
# 106 um path (76 ps of slew estimated at the repair against 432 ps extracted). The repair at global
# route cannot see such detours. Here each net whose extracted slew at some pin exceeds the
# pin's limit in the kit's Liberty gets a buffer halfway between its driver and its far pins,
# which then hang on the buffer, so that each half is routed again with guides of its own. The
# limits are the Liberty's, as sign-off judges them: a design-wide set_max_transition would also
# judge the partitions' input pins, which their views give no limit.
#
# mend_slew master max_nets report: returns the number of buffers inserted.

proc slew_violators {} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  return [slew_parse $text]
}

# the check's own report, read line by line; a line that names no pin and no number is an error
proc slew_parse {text} {
  set pins {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "max slew*" $line] || [string match "Pin *" $line]
        || [regexp {^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+\(VIOLATED\)$} $line -> pin limit slew slack]} {
      utl::error FLW 985 "slew mend: unread line in the slew report: $line"
    }
    dict set pins $pin $slew
  }
  return $pins
}

proc mend_slew {master_name max_nets report} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 986 "slew mend: no master $master_name"
  }
  set pins [slew_violators]
  puts $report "slew mend: [dict size $pins] pins over their limit"

  # far pins by net; a driver pin over the target names its whole net
  set nets {}
  dict for {name slew} $pins {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    set iterm [expr {[llength $pin] == 1 ? [sta::sta_to_db_pin $pin] : "NULL"}]
    if {$iterm eq "NULL" || $iterm eq ""} {
      puts $report "slew mend: $name is no instance pin, left"
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      puts $report "slew mend: $name on no signal net, left"
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {![dict exists $nets [$net getName]]} {
        dict set nets [$net getName] {}
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          dict lappend nets [$net getName] $load
        }
      }
    } else {
      dict lappend nets [$net getName] $iterm
    }
  }

  set inserted 0
  dict for {net_name loads} $nets {
    if {$inserted >= $max_nets} {
      puts $report "slew mend: stopped at $max_nets nets"
      break
    }
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    # a net driven by an input port gets a buffer beside the port for all its loads, so that the
    # port drives one pin (run 27: scan_mode ran 605 um from the west edge to eight pins with no
    # buffer, and the ICG SE pins beside the root saw 391 ps at SS)
    set ports [$net getBTerms]
    if {$driver eq "" && [llength $ports] == 1 && [[lindex $ports 0] getIoType] eq "INPUT"} {
      set port [lindex $ports 0]
      set box [$port getBBox]
      set index [incr ::slew_mend_index]
      set buffer [odb::dbInst_create $block $master slew_mend_$index]
      set out [odb::dbNet_create $block slew_mend_net_$index]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out
      set moved 0
      foreach load [$net getITerms] {
        if {[$load getInst] eq $buffer} { continue }
        $load disconnect
        $load connect $out
        incr moved
      }
      $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $buffer setPlacementStatus PLACED
      incr inserted
      puts $report "slew mend: $net_name, driven by its port, $moved pins moved onto buffer [$buffer getName] beside the port"
      continue
    }
    # A cell driving an output port alone gets buffers every 150 um or less on the way to the port,
    # and the driver moves to a new net, so that the port keeps its net. Run 40's scan_out_14 ran
    # 580 um from a BUFx4 to the west edge (349 ps), and one buffer halfway still left 427 ps at
    # its input in a trial on that database.
    if {$driver ne "" && [llength $ports] == 1 && [[lindex $ports 0] getIoType] eq "OUTPUT"
        && [llength $loads] == 0} {
      set box [[lindex $ports 0] getBBox]
      set px [expr {([$box xMin] + [$box xMax]) / 2}]
      set py [expr {([$box yMin] + [$box yMax]) / 2}]
      lassign [$driver getAvgXY] found dx dy
      set distance [expr {(abs($px - $dx) + abs($py - $dy)) / double($micron)}]
      if {$distance < 20} {
        puts $report [format "slew mend: %s port %.1f um from the driver, left" $net_name $distance]
        continue
      }
      set count [expr {max(1, int(ceil($distance / 150.0)) - 1)}]
      set index [incr ::slew_mend_index]
      set from [odb::dbNet_create $block slew_mend_net_$index]
      $driver disconnect
      $driver connect $from
      set names {}
      for {set step 1} {$step <= $count} {incr step} {
        set buffer [odb::dbInst_create $block $master slew_mend_${index}_$step]
        [$buffer findITerm A] connect $from
        if {$step == $count} {
          [$buffer findITerm Y] connect $net
        } else {
          set from [odb::dbNet_create $block slew_mend_net_${index}_$step]
          [$buffer findITerm Y] connect $from
        }
        set fraction [expr {double($step) / ($count + 1)}]
        $buffer setLocation [expr {int($dx + ($px - $dx) * $fraction)}] [expr {int($dy + ($py - $dy) * $fraction)}]
        $buffer setPlacementStatus PLACED
        lappend names [$buffer getName]
      }
      incr inserted
      puts $report [format "slew mend: %s, port %.1f um from the driver, buffers %s" $net_name \
        $distance [join $names {, }]]
      continue
    }
    if {[llength $loads] == 0} {
      puts $report "slew mend: $net_name has no load pin, left"
      continue
    }
    if {$driver eq "" || [llength [$net getBTerms]]} {
      puts $report "slew mend: $net_name has no cell driver or meets a port, left"
      continue
    }
    set loads [lsort -unique $loads]
    lassign [$driver getAvgXY] found dx dy
    set sx 0
    set sy 0
    foreach load $loads {
      lassign [$load getAvgXY] found x y
      incr sx $x
      incr sy $y
    }
    set cx [expr {$sx / [llength $loads]}]
    set cy [expr {$sy / [llength $loads]}]
    set distance [expr {(abs($cx - $dx) + abs($cy - $dy)) / double($micron)}]
    if {$distance < 20} {
      puts $report [format "slew mend: %s far pins %.1f um from the driver, left" $net_name $distance]
      continue
    }
    set index [incr ::slew_mend_index]
    set buffer [odb::dbInst_create $block $master slew_mend_$index]
    set out [odb::dbNet_create $block slew_mend_net_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    foreach load $loads {
      $load disconnect
      $load connect $out
    }
    # halfway, which the caller's detailed placement makes legal
    $buffer setLocation [expr {($dx + $cx) / 2}] [expr {($dy + $cy) / 2}]
    $buffer setPlacementStatus PLACED
    incr inserted
    puts $report [format "slew mend: %s, %d far pins %.1f um from the driver, buffer %s halfway" \
      $net_name [llength $loads] $distance [$buffer getName]]
  }
  return $inserted
}
