# Hold ECO on the routed database, before filler cells: timing from extraction, hold buffers from
# the resizer, global routes for the nets it touched, whose wires are removed, and the detailed
# router, which keeps the other nets' wires but walks the whole die in each pass (a trial on the
# partition took 4 minutes a tenth of its first pass on four threads, 20 GB).
# Reads ECO_INPUT (the router's database), writes 5_2_route.odb and reports to ECO_REPORT.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

proc extracted {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco_$name.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
}

proc worst {label} {
  foreach {check corner} {max slow min fast} {
    # a path end lives only until the next search, so its slack is read at once
    set worst [get_property [lindex [find_timing_paths -path_delay $check -corner $corner \
      -sort_by_slack] 0] slack]
    set failing [llength [find_timing_paths -path_delay $check -corner $corner \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    puts $::report [format "%-7s %-5s %-5s worst %8.1f ps, %d endpoints below zero" $label $check \
      $corner $worst $failing]
  }
}

# each net's pins, to find the nets the repair changes
proc connections {} {
  set found {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]
    lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

extracted before
worst before

set before [connections]
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose
detailed_placement
global_route -end_incremental
set after [connections]

# nets that are new or whose pins changed lose their wires and get routed again
set touched 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts $report "ECO: $touched nets new or changed, routed again"

if {$touched} {
  set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1 \
    -droute_end_iter $::env(ECO_ROUTE_PASSES)]
  detailed_route {*}$arguments
  extracted after
}
worst after
close $report
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
