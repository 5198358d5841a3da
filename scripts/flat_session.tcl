fconfigure stdout -buffering line
set lines {}
proc record {key value} {
  lappend ::lines "$key $value"
  puts "$key $value"
}

proc finish {verdict code} {
  record result $verdict
  if {[info exists ::env(FLAT_OUT)] && $::env(FLAT_OUT) ne ""} {
    file mkdir [file dirname $::env(FLAT_OUT)]
    set file [open $::env(FLAT_OUT) w]
    puts $file [join $::lines \n]
    close $file
  }
  exit $code
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

set root [file dirname [file dirname [file normalize [info script]]]]

# any input that is missing or unreadable fails the check
if {[catch {
  set top [setting FLAT_TOP ananas_sar]
  set partition [setting FLAT_PARTITION sar_channel]
  set mode [setting FLAT_MODE func]
  set corner [setting FLAT_CORNER slow]
  # FLAT_ALONE times the partition by itself, with its own constraints
  set alone [expr {[setting FLAT_ALONE 0] ne "0"}]
  set partition_netlist [file normalize [setting FLAT_PARTITION_NETLIST ""]]
  if {$alone} {
    set top $partition
    set sdc [file normalize [setting FLAT_SDC $root/sdc/$partition.$mode.sdc]]
    set top_netlist $partition_netlist
  } else {
    set sdc [file normalize [setting FLAT_SDC $root/sdc/$top.$mode.sdc]]
    set top_netlist [file normalize [setting FLAT_TOP_NETLIST ""]]
  }
  set kit [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
  # FLAT_NO_SPEF times a placed database without wires, for trying the scripts only
  set without_wires [expr {[setting FLAT_NO_SPEF 0] ne "0"}]
  set top_spef none
  set partition_spef none
  set files [list $top_netlist $partition_netlist $sdc]
  if {!$without_wires} {
    set partition_spef [file normalize [setting FLAT_PARTITION_SPEF ""]]
    set top_spef [expr {$alone ? $partition_spef : [file normalize [setting FLAT_TOP_SPEF ""]]}]
    lappend files $top_spef $partition_spef
  }
  foreach file $files {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  sta::set_thread_count [setting FLAT_THREADS 4]
  suppress_msg 1212

  # liberty of one corner
  if {![dict exists {slow SS fast FF} $corner]} {
    error "corner $corner is neither slow nor fast"
  }
  set process [dict get {slow SS fast FF} $corner]
  foreach flavour {L R SL} {
    foreach file [list AO_${flavour}VT_${process}_nldm_211120.lib.gz INVBUF_${flavour}VT_${process}_nldm_220122.lib.gz \
        OA_${flavour}VT_${process}_nldm_211120.lib.gz SIMPLE_${flavour}VT_${process}_nldm_211120.lib.gz \
        SEQ_${flavour}VT_${process}_nldm_220123.lib] {
      read_liberty $kit/asap7sc7p5t_$file
    }
  }
  # the SRAM has a typical view only, which the SDC derates
  read_liberty $kit/fakeram_256x128.lib

  # both levels linked as one hierarchy
  foreach netlist [expr {$alone ? [list $partition_netlist] : [list $partition_netlist $top_netlist]}] {
    read_verilog $netlist
  }
  if {![link_design -no_black_boxes $top]} {
    error "$top does not link"
  }
  set instances [get_cells -quiet -filter "ref_name == $partition" *]
  if {!$alone && ![llength $instances]} {
    error "$top holds no instance of $partition"
  }

  # extracted parasitics of each level, the partition's once per instance
  # Drivers left without parasitics are counted, less the tree's dummy loads, whose outputs are open.
  set missing {}
  set unloaded 0
  if {!$without_wires} {
    read_spef $top_spef
    foreach instance $instances {
      read_spef -path [get_full_name $instance] $partition_spef
    }
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found \d+ partially unannotated drivers} $annotation]} {
      error "no parasitic annotation report"
    }
    set section ""
    foreach line [split $annotation \n] {
      if {[regexp {Found \d+ (partially )?unannotated} $line -> part]} {
        set section [expr {$part eq "" ? "whole" : "partial"}]
        continue
      }
      set name [string trim $line]
      if {$name eq "" || $section eq ""} {
        continue
      }
      if {$section eq "whole" && [get_nets -quiet -of_objects [get_pins $name]] in {"" NULL}} {
        incr unloaded
        continue
      }
      lappend missing $name
    }
  }

  # constraints of one mode with the trees built, read from the project root as in the flow
  set ::clock_tree_built 1
  set here [pwd]
  cd $root
  read_sdc $sdc
  cd $here
  set_propagated_clock [all_clocks]
} message]} {
  record error [string map {\n " "} $message]
  finish fail 2
}

# inputs as read
set misses 0
record top $top
record mode $mode
record corner $corner
record sdc $sdc
record partition_instances [llength $instances]
record parasitics [expr {$without_wires ? "none (FLAT_NO_SPEF, not for sign-off)" : "extracted"}]
record spef_top $top_spef
record spef_partition $partition_spef
record open_drivers $unloaded
record unannotated_drivers [llength $missing]
if {[llength $missing]} {
  record unannotated_first [lrange $missing 0 4]
  incr misses
}
