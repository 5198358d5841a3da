# Setup ECO, then hold below a floor, on the routed database by threshold-voltage swaps alone. ASAP7's R, L and SL masters
# of a cell differ only in their implant layers, so a swap moves no pin and no wire, and the
# routed database stays clean without the router: the hold ECO's 75 buffers met 938 router
# violations at the partition's 62% utilization (run 21), where this stage adds no cell.
# Each swap on a path below ECO_SETUP_MARGIN at the slow corner is kept only if it raises that
# path's slack and leaves the fast corner's worst hold slack at or above the lower of its value
# before the stage and ECO_HOLD_FLOOR. The report lists every swap kept and the worst slacks.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]
fconfigure $report -buffering line
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_floor $::env(ECO_HOLD_FLOOR)

# extraction in a session of its own, as in eco.tcl
set spef $::env(RESULTS_DIR)/eco_vt_before.spef
set script $::env(OBJECTS_DIR)/eco_vt_extract.tcl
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
# the project's SDC, read as sign-off reads it once the tree is built: its port budgets count from
# the register at the mean clock arrival of the extracted tree, which the SDC saved at global
# route names differently (run 23: +4.75 ps there against -0.24 ps in sign-off on one path)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
# flat targets, as in flow/common/eco.tcl
if {[info exists ::env(ECO_FLAT_TARGETS)] && $::env(ECO_FLAT_TARGETS) ne ""} {
  source $::env(ECO_FLAT_TARGETS)
}

proc worst_slack {check corner} {
  set paths [find_timing_paths -path_delay $check -corner $corner -sort_by_slack]
  if {![llength $paths]} {
    error "no $check path at the $corner corner"
  }
  return [get_property [lindex $paths 0] slack]
}

proc endpoint_slack {pin} {
  return [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $pin] 0] slack]
}

proc summary {label} {
  foreach {check corner} {max slow max fast min slow min fast} {
    set failing [llength [find_timing_paths -path_delay $check -corner $corner \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    puts $::report [format "%-7s %-5s %-5s worst %8.2f ps, %d endpoints below zero" $label $check \
      $corner [worst_slack $check $corner] $failing]
  }
}

summary before
set hold_before [worst_slack min fast]
set hold_limit [expr {min($hold_before, $hold_floor)}]

# the same cell at the fastest threshold, or nothing where the cell has none, is a latch or a
# clock gate, or drives a clock net; registers are swapped only where ECO_VT_FLOPS is 1 (the top:
# run 26's last setup miss was the clock-gating check from the divider's enable register, an
# SDFHx1 at the end of the register tree, into the clk_div4 gate at the root, -6.9 ps at SS)
proc faster_master {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt]} { return "" }
  if {[regexp {^(DLL|DHL|ICG)} $master]} { return "" }
  set flops [expr {[info exists ::env(ECO_VT_FLOPS)] && $::env(ECO_VT_FLOPS) eq "1"}]
  if {[regexp {^(DFF|SDF)} $master] && !$flops} { return "" }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
        && [[$iterm getNet] getSigType] eq "CLOCK"} { return "" }
  }
  set faster ${stem}SL
  if {[get_lib_cells -quiet */$faster] eq ""} { return "" }
  return $faster
}

# the data cells of an endpoint's worst slow path, from the endpoint back; read at once, since a
# path lives only until the next timing update
proc path_cells {endpoint} {
  set path [lindex [find_timing_paths -path_delay max -corner slow -to [get_pins $endpoint]] 0]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} { continue }
    # a port has no instance; a cell pin's name is its instance's and the pin's
    if {![regsub {/[^/]+$} [get_full_name $pin] {} inst_name]} { continue }
    set inst [$::block findInst $inst_name]
    if {$inst ne "NULL"} { lappend cells $inst_name }
  }
  return [lreverse $cells]
}

set kept 0
set tried {}
for {set round 0} {$round < 20} {incr round} {
  set endpoints [lmap path [find_timing_paths -path_delay max -corner slow -group_path_count 200 \
    -endpoint_path_count 1 -slack_max $setup_margin -sort_by_slack] {
    get_full_name [get_property $path endpoint]
  }]
  if {![llength $endpoints]} { break }
  set progress 0
  foreach endpoint $endpoints {
    foreach name [path_cells $endpoint] {
      if {[dict exists $tried $name]} { continue }
      set inst [$block findInst $name]
      set faster [faster_master $inst]
      if {$faster eq ""} { continue }
      dict set tried $name 1
      set master [[$inst getMaster] getName]
      set before [endpoint_slack [get_pins $endpoint]]
      if {$before >= $setup_margin} { break }
      replace_cell [get_cells $name] [lindex [get_lib_cells */$faster] 0]
      set after [endpoint_slack [get_pins $endpoint]]
      set hold [worst_slack min fast]
      if {$after > $before && $hold >= $hold_limit} {
        incr kept
        incr progress
        puts $report [format "swap %s %s -> %s: %s %.2f -> %.2f ps, hold at FF %.2f ps" \
          $name $master $faster $endpoint $before $after $hold]
      } else {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
      }
    }
  }
  if {!$progress} { break }
}
puts $report "ECO: $kept threshold swaps kept, [dict size $tried] tried"

# hold below ECO_HOLD_FLOOR at the fast corner, by swaps to a slower threshold on the endpoint's
# fast path (SL to L, L to R), each kept only if it raises that endpoint's hold slack and leaves the
# slow corner's worst setup slack at or above the lower of its value here and ECO_SETUP_MARGIN.
# Run 27's hold ECO came out of its extraction with one endpoint at -2.65 ps at FF
proc slower_master {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem vt]} { return "" }
  if {[regexp {^(DLL|DHL|ICG|DFF|SDF)} $master]} { return "" }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
        && [[$iterm getNet] getSigType] eq "CLOCK"} { return "" }
  }
  set slower [expr {$vt eq "SL" ? "${stem}L" : "${stem}R"}]
  if {[get_lib_cells -quiet */$slower] eq ""} { return "" }
  return $slower
}

proc hold_path_cells {endpoint} {
  set path [lindex [find_timing_paths -path_delay min -corner fast -to [get_pins $endpoint]] 0]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} { continue }
    if {![regsub {/[^/]+$} [get_full_name $pin] {} inst_name]} { continue }
    if {[$::block findInst $inst_name] ne "NULL"} { lappend cells $inst_name }
  }
  return [lreverse $cells]
}

proc endpoint_hold {pin} {
  return [get_property [lindex [find_timing_paths -path_delay min -corner fast -to $pin] 0] slack]
}

set setup_limit [expr {min([worst_slack max slow], $setup_margin)}]
set held 0
foreach endpoint [lmap path [find_timing_paths -path_delay min -corner fast -group_path_count 200 \
    -endpoint_path_count 1 -slack_max $hold_floor -sort_by_slack] {
    get_full_name [get_property $path endpoint]
  }] {
  for {set step 0} {$step < 8} {incr step} {
    set progress 0
    foreach name [hold_path_cells $endpoint] {
      set before [endpoint_hold [get_pins $endpoint]]
      if {$before >= $hold_floor} { break }
      set inst [$block findInst $name]
      set slower [slower_master $inst]
      if {$slower eq ""} { continue }
      set master [[$inst getMaster] getName]
      replace_cell [get_cells $name] [lindex [get_lib_cells */$slower] 0]
      set after [endpoint_hold [get_pins $endpoint]]
      set setup [worst_slack max slow]
      if {$after > $before && $setup >= $setup_limit} {
        incr held
        incr progress
        puts $report [format "hold swap %s %s -> %s: %s %.2f -> %.2f ps at FF, setup at SS %.2f ps" \
          $name $master $slower $endpoint $before $after $setup]
      } else {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
      }
    }
    if {!$progress} { break }
  }
}
puts $report "ECO: $held hold swaps kept"
summary after
close $report
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
