source [file join [file dirname [info script]] flat_session.tcl]

# Flat over both levels: the partitions' endpoints below the target at one corner, hold at both
# corners and setup at the slow one. With FLAT_ALONE, the partition's own slack at the endpoints
# that the flat run listed (FLAT_TARGETS_FROM).
set target [setting FLAT_TARGET_PS 5]
set out [setting FLAT_TARGETS_OUT ""]

proc clock_of {path} {
  set clock [get_property $path endpoint_clock]
  set clock_pin [get_property $path endpoint_clock_pin]
  if {$clock in {"" NULL} || $clock_pin in {"" NULL}} {
    return {}
  }
  return [list [get_name $clock] [get_full_name $clock_pin]]
}

set lines {}
if {$alone} {
  if {[catch {
    set listed [open [setting FLAT_TARGETS_FROM ""]]
    set endpoints {}
    foreach line [split [read $listed] \n] {
      if {[string trim $line] ne ""} {
        lassign $line check clock_pin endpoint
        dict set endpoints [list $check $clock_pin $endpoint] 1
      }
    }
    close $listed
    foreach key [dict keys $endpoints] {
      lassign $key check clock_pin endpoint
      set delay [dict get {setup max hold min} $check]
      set path [lindex [find_timing_paths -path_delay $delay -to [get_pins $endpoint]] 0]
      if {$path eq "" || [clock_of $path] eq ""} {
        error "$endpoint has no $check path in $partition alone"
      }
      lappend lines [format "%s %s %s %s alone %.1f" $check $clock_pin $endpoint \
        [lindex [clock_of $path] 0] [get_property $path slack]]
    }
  } message]} {
    record error [string map {\n " "} $message]
    finish fail 2
  }
} else {
  set prefixes [lmap instance $instances {string cat [get_full_name $instance] /}]
  set checks {min hold}
  if {$corner eq "slow"} {
    lappend checks max setup
  }
  foreach {delay check} $checks {
    foreach path [find_timing_paths -path_delay $delay -slack_max $target -group_path_count 10000000 \
        -endpoint_path_count 1] {
      lassign [clock_of $path] clock clock_pin
      if {$clock eq ""} {
        continue
      }
      set endpoint [get_full_name [get_property $path endpoint]]
      foreach prefix $prefixes {
        if {[string first $prefix $clock_pin] == 0} {
          set length [string length $prefix]
          lappend lines [format "%s %s %s %s %s %.1f" $check [string range $clock_pin $length end] \
            [string range $endpoint $length end] $clock [string trimright $prefix /] \
            [get_property $path slack]]
          break
        }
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
