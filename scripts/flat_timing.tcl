source [file join [file dirname [info script]] flat_session.tcl]

proc group_of {path} {
  set clock [get_property $path endpoint_clock]
  if {$clock eq "" || $clock eq "NULL"} {
    return unclocked
  }
  return [get_name $clock]
}

# worst and total slack by capturing clock
set groups 0
foreach {check delay} {setup max hold min} {
  set worst {}
  set total {}
  set failing {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set group [group_of $path]
    set slack [get_property $path slack]
    if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
      dict set worst $group $slack
    }
    dict set total $group 0.0
    dict set failing $group 0
  }
  foreach path [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 10000000 -endpoint_path_count 1] {
    set group [group_of $path]
    set slack [get_property $path slack]
    dict set total $group [expr {[dict get $total $group] + $slack}]
    dict incr failing $group
  }
  foreach group [lsort [dict keys $worst]] {
    incr groups
    record ${check}_wns_ps.$group [format %.1f [dict get $worst $group]]
    record ${check}_tns_ps.$group [format %.1f [dict get $total $group]]
    record ${check}_failing.$group [dict get $failing $group]
    if {[dict get $worst $group] < 0} {
      incr misses
    }
  }
}
if {!$groups} {
  record error "no timed path"
  finish fail 2
}

# worst paths
foreach {check delay} {setup max hold min} {
  set rank 0
  foreach path [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    if {[incr rank] > 5} {
      break
    }
    set launch [get_property $path startpoint_clock]
    record ${check}_path_$rank [format "%.1f %s %s %s %s" [get_property $path slack] \
      [expr {$launch in {"" NULL} ? "unclocked" : [get_name $launch]}] [group_of $path] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
if {[info exists ::env(FLAT_REPORT)] && $::env(FLAT_REPORT) ne ""} {
  sta::redirect_file_begin $::env(FLAT_REPORT)
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1
  sta::redirect_file_end
}

finish [expr {$misses ? "fail" : "pass"}] [expr {$misses ? 1 : 0}]
