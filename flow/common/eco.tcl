source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]
fconfigure $report -buffering line

proc worst {label} {
  foreach {check corner} {max slow max fast min slow min fast} {
    # a path end lives only until the next search, so its slack is read at once
    set worst [get_property [lindex [find_timing_paths -path_delay $check -corner $corner \
      -sort_by_slack] 0] slack]
    set failing [llength [find_timing_paths -path_delay $check -corner $corner \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    puts $::report [format "%-7s %-5s %-5s worst %8.1f ps, %d endpoints below zero" $label $check \
      $corner $worst $failing]
  }
}

# each net's pins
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

# each cell's master, location and orientation
proc placement {} {
  set found {}
  foreach inst [$::block getInsts] {
    dict set found [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $found
}

proc unroute {names} {
  foreach name $names {
    set wire [[$::block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# extract in a session of its own before the repair, because extract_parasitics rewrites
# every wire it visits and the detailed router then reads the kept wires as broken
set spef $::env(RESULTS_DIR)/eco_before.spef
set script $::env(OBJECTS_DIR)/eco_extract.tcl
set out [open $script w]
puts $out "source \$::env(SCRIPTS_DIR)/load.tcl"
puts $out "load_design \$::env(ECO_INPUT) 5_1_grt.sdc"
puts $out "extract_parasitics -ext_model_file \$::env(RCX_RULES)"
puts $out "write_spef $spef"
close $out
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $script \
  >@ stdout 2>@ stderr
read_spef $spef
file delete $spef $script
worst before

set cells_before [placement]
set before [connections]
global_route -start_incremental -allow_congestion
# nets whose far pins the router's detours took over their slew limit get a buffer halfway
# (flow/common/slew_mend.tcl), before the hold repair so that it times them
set slew_mend [expr {[info exists ::env(ECO_SLEW_MEND)] && $::env(ECO_SLEW_MEND)}]
if {$slew_mend} {
  source $::env(FLOW_DIR)/common/slew_mend.tcl
  puts $report "ECO: [mend_slew BUFx4f_ASAP7_75t_L 200 $report] buffers halfway along long nets"
}
# Setup misses left by the router get sizing and buffers before the hold repair. Run 40's pool read
# path crossed the band from bank 1 to a register at its east end through a 146 ps wire buffer
# (-57.3 ps at SS), which the later threshold swaps, moving no cell, could not close.
if {[info exists ::env(ECO_SETUP_REPAIR)] && $::env(ECO_SETUP_REPAIR)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "sizeup,buffer" -verbose
  worst setup
}
# capture pins that flat timing over both levels finds short get the shortfall as extra clock
# uncertainty (scripts/flat_targets.py)
if {[info exists ::env(ECO_FLAT_TARGETS)] && $::env(ECO_FLAT_TARGETS) ne ""} {
  source $::env(ECO_FLAT_TARGETS)
  puts $report "ECO: flat targets from [file tail $::env(ECO_FLAT_TARGETS)]"
  worst targets
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose
# what the repair leaves below 2 ps gets delay buffers in front of the pin (flow/common/hold_mend.tcl)
source $::env(FLOW_DIR)/common/hold_mend.tcl
puts $report "ECO: [mend_hold 2 20 BUFx2_ASAP7_75t_R 8 200 $report] delay buffers\
  in front of pins that the repair left"

# legalize with the routed cells locked, because their wires are kept and only the nets
# of new and resized cells are routed again
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# new cells keep ECO_PAD_SITES sites from their neighbours: run 34's router met 807 M1 and M2
# spacing markers and two pins without access around 1,332 abutting hold buffers
if {[info exists ::env(ECO_PAD_SITES)] && $::env(ECO_PAD_SITES) > 0} {
  set added_names [lmap inst [$block getInsts] {
    expr {[dict exists $cells_before [$inst getName]] ? [continue] : [$inst getName]}
  }]
  if {[llength $added_names]} {
    set_placement_padding -instances [get_cells $added_names] -left $::env(ECO_PAD_SITES) \
      -right $::env(ECO_PAD_SITES)
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -allow_congestion

# nets of added, resized and moved cells, and nets whose pins changed
set added 0
set resized 0
set moved 0
set reroute {}
dict for {name now} [placement] {
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $now 0]} {
    incr resized
  } elseif {[dict get $cells_before $name] ne $now} {
    incr moved
  } else {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set reroute [$net getName] 1
    }
  }
}
set after [connections]
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    dict set reroute $name 1
  }
}
puts $report "ECO: $added cells added, $resized resized, $moved moved"

unroute [dict keys $reroute]
puts $report "ECO: [dict size $reroute] nets new or changed, routed again"

if {[dict size $reroute]} {
  set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1 \
    -droute_end_iter $::env(ECO_ROUTE_PASSES)]

  # the router sees wide segments of non-default rules only as rectangles (flow/common/wide_wires.tcl)
  source $::env(FLOW_DIR)/common/wide_wires.tcl
  set patched [show_wide_wires]
  puts $report "ECO: [llength $patched] nets with wide segments shown to the router as rectangles"

  # a pin the router stops on with DRT-1231 (no access point) has its net unrouted and the
  # router runs again, because untouched nets next to a new cell can lose their pin access
  while {[catch {tee -variable output [list detailed_route {*}$arguments]} message]} {
    set found {}
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} \
      $output] {
      set iterm [$block findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"
          && [[$iterm getNet] getWire] ne "NULL"} {
        dict set found [[$iterm getNet] getName] $pin
      }
    }
    if {![dict size $found]} {
      error $message
    }
    unroute [dict keys $found]
    puts $report "ECO: [dict size $found] nets unrouted after DRT-1231 ([dict values $found])"
  }
  puts $report "ECO: [drt::detailed_route_num_drvs] router violations left"
  puts $report "ECO: [restore_wide_wires $patched $report] of [llength $patched] wires with wide\
    segments put back unchanged"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

# timing after the ECO, extracted once the database is written
if {[dict size $reroute]} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco_after.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
}
worst after
if {$slew_mend} {
  set left [slew_violators]
  puts $report "after: [dict size $left] pins over their slew limit[expr {[dict size $left] ? ": [dict keys $left]" : ""}]"
}
close $report
