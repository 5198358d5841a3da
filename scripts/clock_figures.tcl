source [file join [file dirname [info script]] flat_session.tcl]

set limit(insertion,clk_core) 595
set limit(insertion,clk_div2) 714
set limit(insertion,clk_div4) 714
set limit(skew) 100
set limit(window) 100
if {[info exists ::env(CLOCK_LIMITS)] && $::env(CLOCK_LIMITS) ne ""} {
  source $::env(CLOCK_LIMITS)
}
set judged {clk_core clk_div2 clk_div4}
set reported {pclk}

proc figure {key value limit} {
  if {$limit eq ""} {
    record $key [expr {$value eq "" ? "none" : [format "%.1f" $value]}]
  } elseif {$value eq ""} {
    record $key "none limit $limit FAIL"
    incr ::misses
  } elseif {$value > $limit} {
    record $key [format "%.1f limit %s FAIL" $value $limit]
    incr ::misses
  } else {
    record $key [format "%.1f limit %s pass" $value $limit]
  }
}

# late arrival at every register and macro clock pin
# The sign-off SDC library's active_edge skips clock gates and divider flip-flops, whose outputs are clocks.
# Arrivals are read from the timing graph, so a full search is forced first.
set arrival {}
set cells {}
worst_slack -max
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    continue
  }
  set instance [get_full_name [$pin instance]]
  dict set cells $instance [$pin instance]
  dict for {key seconds} [::clock_arrival::edges $vertex $edge max] {
    set clock [lindex $key 0]
    set time [expr {$seconds * 1e12}]
    if {![dict exists $arrival $clock $instance] || $time > [dict get $arrival $clock $instance]} {
      dict set arrival $clock $instance $time
    }
  }
}

# insertion and skew by domain
foreach clock [concat $judged $reported] {
  set times {}
  if {[dict exists $arrival $clock]} {
    set times [dict values [dict get $arrival $clock]]
  }
  record sinks.$clock [llength $times]
  set latest ""
  set spread ""
  if {[llength $times]} {
    set latest [tcl::mathfunc::max {*}$times]
    set spread [expr {$latest - [tcl::mathfunc::min {*}$times]}]
  }
  if {$clock in $judged} {
    figure insertion_ps.$clock $latest $limit(insertion,$clock)
    figure skew_ps.$clock $spread $limit(skew)
  } else {
    figure insertion_ps.$clock $latest ""
    figure skew_ps.$clock $spread ""
  }
}

# launch and capture on every path between clk_core and a divided clock
# Each divided-clock register's fan-in and fan-out are walked, because the paths of worst slack need not be
# those of the widest clock gap.
set worst ""
set pairs 0
set core {}
if {[dict exists $arrival clk_core]} {
  set core [dict get $arrival clk_core]
}
foreach clock {clk_div2 clk_div4} {
  if {![dict exists $arrival $clock]} {
    continue
  }
  dict for {instance time} [dict get $arrival $clock] {
    set cell [dict get $cells $instance]
    set inputs [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set launches {}
    set captures {}
    if {[llength $inputs]} {
      set launches [get_fanin -to $inputs -flat -startpoints_only -trace_arcs enabled]
    }
    if {[llength $outputs]} {
      set captures [get_fanout -from $outputs -flat -endpoints_only -trace_arcs enabled]
    }
    foreach {pins outward} [list $launches 0 $captures 1] {
      foreach other [lsort -unique [lmap pin $pins {get_full_name [$pin instance]}]] {
        if {![dict exists $core $other]} {
          continue
        }
        incr pairs
        set gap [expr {abs($time - [dict get $core $other])}]
        if {$worst eq "" || $gap > [lindex $worst 0]} {
          set ends [list clk_core $other [dict get $core $other] $clock $instance $time]
          if {$outward} {
            set ends [concat [lrange $ends 3 5] [lrange $ends 0 2]]
          }
          set worst [list $gap {*}$ends]
        }
      }
    }
  }
}
record crossing_pairs $pairs
figure window_ps [lindex $worst 0] $limit(window)
if {$worst ne ""} {
  lassign $worst gap launch_clock launch launch_time capture_clock capture capture_time
  record window_launch [format "%s %.1f %s" $launch_clock $launch_time $launch]
  record window_capture [format "%s %.1f %s" $capture_clock $capture_time $capture]
}

finish [expr {$misses ? "fail" : "pass"}] [expr {$misses ? 1 : 0}]
