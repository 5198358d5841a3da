# held to every landing: constraints that match nothing, unconstrained endpoints,
# illegal placement and macros, supplies that do not reach the grid
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# the committed SDC again, so that a pattern that matches nothing shows
namespace eval ::ci { variable empty {} }
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::ci::$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::ci::COMMAND {*}$args]]
    if {![llength $found]} {
      lappend ::ci::empty "COMMAND $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC_FILE)
foreach query $::ci::empty {
  fail "constraint matches nothing: $query"
}

# timing setup
estimate_parasitics -placement
# check_setup answers 1 when clean, and leaves out pins that tie cells hold constant
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
  fail "check_setup"
}

# placement and macros
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] leaves the core"
  }
}
puts "macros checked: $macros"

# supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  }
}

if {$failures} {
  puts "ci checks: $failures failures"
  exit 1
}
puts "ci checks: clean"
