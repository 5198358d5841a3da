# hold endpoints that repair_timing leaves below its target (RSZ-0064) get delay buffers in front
# of their pin, one at a time, until the pin meets the target at the fast corner; run 25's repair
# at global route left u_pool/read_data[37] SI at -32.0 ps through every round, with 800 ps of
# setup to spare on the same path. A pin whose setup slack at the slow corner would fall below
# setup_floor_ps keeps what it has. Returns the number of buffers inserted.
proc mend_hold {target_ps setup_floor_ps buffer_master max_per_pin max_pins report} {
  set block [ord::get_db_block]
  set cell [get_lib_cells -quiet */$buffer_master]
  if {[llength $cell] == 0} {
    utl::error FLW 970 "hold mend: no Liberty cell $buffer_master"
  }
  set master [[ord::get_db] findMaster $buffer_master]
  set paths [find_timing_paths -path_delay min -corner fast -group_path_count $max_pins \
    -endpoint_path_count 1 -slack_max $target_ps]
  set pins {}
  foreach path $paths {
    set pin [get_property $path endpoint]
    # ports and clock pins are left to the repair
    if {[get_property $pin is_port] || [get_property $pin is_clock]} {
      continue
    }
    lappend pins [get_full_name $pin]
  }
  set inserted 0
  foreach name $pins {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {$iterm eq "NULL" || $iterm eq ""} {
      puts $report "mend: $name is no instance pin, left"
      continue
    }
    set start [get_property [lindex [find_timing_paths -path_delay min -corner fast -to [get_pins $name]] 0] slack]
    set slack $start
    set added 0
    while {$slack < $target_ps && $added < $max_per_pin} {
      set net [$iterm getNet]
      lassign [$iterm getAvgXY] found x y
      set index [incr ::hold_mend_index]
      # by odb, because insert_buffer stops in the detailed placer's legalCellPos (SIGFPE) here;
      # the caller's detailed_placement legalizes the new cells
      set buffer [odb::dbInst_create $block $master hold_mend_$index]
      set out [odb::dbNet_create $block hold_mend_net_$index]
      $iterm disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out
      $iterm connect $out
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set setup [get_property [lindex [find_timing_paths -path_delay max -corner slow -to [get_pins $name]] 0] slack]
      set slack [get_property [lindex [find_timing_paths -path_delay min -corner fast -to [get_pins $name]] 0] slack]
      incr added
      incr inserted
      if {$setup < $setup_floor_ps} {
        puts $report [format "mend: %s setup %.1f ps below the floor after %d buffers, stopped" $name $setup $added]
        break
      }
    }
    puts $report [format "mend: %s hold %.1f -> %.1f ps with %d x %s" $name $start $slack $added $buffer_master]
  }
  return $inserted
}
