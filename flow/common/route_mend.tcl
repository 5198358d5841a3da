# Violations that the detailed router leaves after its last pass, mended on the routed database.
# Run 41's first router held six markers beside the partition's north pins, where the
# gearbox cells of u_roce_builder meet the mac_tx pins, from its 31st pass to its 44th.
# The nets named in its report, and the nets of every cell within a few microns of a marker,
# lose their wires and are routed again with guides of their own; the rest stay as routed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) w]
fconfigure $report -buffering line

# markers of the router's last report
set markers {}
set named {}
set drc [open $::env(ROUTE_DRC_REPORT)]
foreach line [split [read $drc] \n] {
  if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
        dict set named $name 1
      }
    }
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    lappend markers [list $x0 $y0 $x1 $y1]
  }
}
close $drc
puts $report "route mend: [llength $markers] markers, [dict size $named] signal nets named"

if {[llength $markers]} {
  # nets of the cells around each marker
  set reach [expr {3 * $micron}]
  set boxes [lmap marker $markers {
    lassign $marker x0 y0 x1 y1
    list [expr {round($x0 * $micron) - $reach}] [expr {round($y0 * $micron) - $reach}] \
      [expr {round($x1 * $micron) + $reach}] [expr {round($y1 * $micron) + $reach}]
  }]
  set nearby $named
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$cell xMax] < $x0 || [$cell xMin] > $x1 || [$cell yMax] < $y0 || [$cell yMin] > $y1} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set nearby [$net getName] 1
        }
      }
      break
    }
  }

  set unrouted 0
  foreach name [dict keys $nearby] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
      utl::error FLW 990 "route mend: no net $name in the database"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  puts $report "route mend: $unrouted nets unrouted"

  global_route -start_incremental -allow_congestion
  global_route -end_incremental -allow_congestion

  # the router sees wide segments of non-default rules only as rectangles (flow/common/wide_wires.tcl)
  source $::env(FLOW_DIR)/common/wide_wires.tcl
  set patched [show_wide_wires]
  set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_mend_drc.rpt -verbose 1 \
    -droute_end_iter $::env(ECO_ROUTE_PASSES)]

  # a pin the router stops on with DRT-1231 (no access point) has its net unrouted and the
  # router runs again, as in the ECO (flow/common/eco.tcl)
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
    foreach name [dict keys $found] {
      odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    puts $report "route mend: [dict size $found] nets unrouted after DRT-1231 ([dict values $found])"
  }
  set left [drt::detailed_route_num_drvs]
  puts $report "route mend: $left router violations left"
  puts $report "route mend: [restore_wide_wires $patched $report] of [llength $patched] wires with\
    wide segments put back unchanged"
  if {$left != 0} {
    utl::error FLW 991 "route mend: $left violations left"
  }
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
close $report
