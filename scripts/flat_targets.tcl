source [file join [file dirname [info script]] flat_session.tcl]

# endpoints inside the partitions below the target, flat over both levels, at one corner: hold at
# both corners, setup at the slow one
set target [setting FLAT_TARGET_PS 5]
set out [setting FLAT_TARGETS_OUT ""]
set prefixes [lmap instance $instances {string cat [get_full_name $instance] /}]
set checks {min hold}
if {$corner eq "slow"} {
  lappend checks max setup
}

set lines {}
foreach {delay check} $checks {
  foreach path [find_timing_paths -path_delay $delay -slack_max $target -group_path_count 10000000 \
      -endpoint_path_count 1] {
    set clock_pin [get_property $path endpoint_clock_pin]
    set clock [get_property $path endpoint_clock]
    if {$clock_pin in {"" NULL} || $clock in {"" NULL}} {
      continue
    }
    set name [get_full_name $clock_pin]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        lappend lines [format "%s %s %s %s %.1f" $check [string range $name [string length $prefix] end] \
          [get_name $clock] [string trimright $prefix /] [get_property $path slack]]
        break
      }
    }
  }
}

file mkdir [file dirname $out]
set file [open $out w]
puts $file [join $lines \n]
close $file
record endpoints [llength $lines]
finish pass 0
