# instance boxes for the layout picture, one line each: unit x0 y0 x1 y1 (um)
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/$::env(PICTURE_ODB)

set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $out "die [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match "TAPCELL*" [$master getName]]} {
    continue
  }
  set name [$inst getName]
  if {[$master isBlock]} {
    set unit "macro:[$master getName]"
  } elseif {[regexp {^(u_[a-z0-9_]+)[/.]} $name -> unit]} {
  } else {
    set unit other
  }
  set box [$inst getBBox]
  puts $out "$unit [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
}
close $out
