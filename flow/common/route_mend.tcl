# Violations that the detailed router leaves after its last pass, mended on the routed database.
# Run 41's first router held six markers beside the partition's north pins, where the
# gearbox cells of u_roce_builder meet the mac_tx pins, from its 31st pass to its 44th.
# The nets named in its report, and the nets of every cell within a micron of a marker, lose
# their wires and are routed again with guides of their own; the rest stay as routed.
# Nets with more than MEND_FANOUT_LIMIT pins stay routed unless the report names them: with a
# reach of 3 um and no such limit, run 41's mend unrouted 648 nets, the scan enable among them,
# and its router met 2,515 violations across the block and stopped on DRT-1231 at one of the
# scan enable's pins.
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
  set reach [expr {round($::env(MEND_REACH) * $micron)}]
  set fanout_limit $::env(MEND_FANOUT_LIMIT)
  set skipped {}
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
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"
            && ![dict exists $nearby [$net getName]]} {
          if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $fanout_limit} {
            dict set skipped [$net getName] 1
          } else {
            dict set nearby [$net getName] 1
          }
        }
      }
      break
    }
  }

  puts $report "route mend: nets within $::env(MEND_REACH) um, [dict size $skipped] with more than\
    $fanout_limit pins left routed"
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

  # The router is stepped by hand (detailed_route -single_step_dr, then drt::step_dr) so that
  # only the unrouted nets and the workers with markers are routed again. A plain detailed_route
  # starts its schedule at pass 0, whose first passes rip up every net in every worker: run 41's
  # mends met 2,515 and 1,769 violations across the block after that pass, at 15 minutes a pass,
  # and stopped on DRT-1231 at pins of untouched nets, which the incremental router gives no
  # access points.
  # drt::step_dr: clip size in gcells, offset, maze passes, DRC, marker and fixed-shape costs,
  # marker decay, rip-up mode (0 nets with markers, 2 nets near markers, 3 unrouted nets only),
  # follow guides. The first step routes the unrouted nets and checks every worker, which
  # rebuilds the marker list; the rest work on the markers alone, growing the clip and the costs.
  set steps {
    {7  0  8    8   32    8 0.95 3 1}
    {5 -2  8   32   32   32 0.95 0 0}
    {7 -3  8   32   64   32 0.95 0 0}
    {5 -4  8   64   64   64 0.99 2 0}
    {7 -5  8  128  128  128 0.99 2 0}
    {5 -1 12   64   64   64 0.99 0 0}
    {9 -6  8  256   64  256 0.99 2 0}
    {11 -7 12 512  128  512 0.995 2 0}
    {7 -2 12  128   32  128 0.95 0 0}
  }
  set rounds $::env(MEND_ROUNDS)

  # a pin the router stops on with DRT-1231 (no access point) has its net unrouted and the
  # router starts again, as in the ECO (flow/common/eco.tcl)
  while {1} {
    set failed [catch {
      set step_output {}
      tee -variable output [list detailed_route -single_step_dr \
        -output_drc $::env(REPORTS_DIR)/5_route_mend_drc.rpt -verbose 1]
      set left -1
      for {set round 0} {$round < $rounds && $left != 0} {incr round} {
        foreach step $steps {
          if {$round > 0 && [lindex $step 7] == 3} {
            continue
          }
          tee -variable step_output [list drt::step_dr {*}$step]
          set left [drt::detailed_route_num_drvs]
          puts $report "route mend: step {$step} of round $round: $left markers"
          if {$left == 0} {
            break
          }
        }
      }
      drt::step_end
    } message]
    if {!$failed} {
      break
    }
    set found {}
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} \
      "$output\n$step_output"] {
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
