set block [ord::get_db_block]
lassign [ord::get_die_area] die_left die_bottom die_right die_top
set channel $::env(PARTITION_CHANNEL)
set edge $::env(PARTITION_EDGE)

proc size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

set partitions {}
set srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sar_channel { lappend partitions [$inst getName] }
    fakeram_256x128 { lappend srams [$inst getName] }
  }
}
set partitions [lsort -dictionary $partitions]
set srams [lsort -dictionary $srams]

# macro origins on the placement sites and on every routing track (M3 0.036, M4 and M5 0.048 um),
# or the router finds no access point on the macros' pins
proc on_grid {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# partitions in a row along the south edge, channel 0 at the west
set x [on_grid $edge 0.432]
foreach name $partitions {
  set inst [$block findInst $name]
  lassign [size $inst] width height
  place_macro -macro_name $name -location [list $x [on_grid $edge 0.144]] -orientation R0
  set x [on_grid [expr {$x + $width + $channel}] 0.432]
}
set band_bottom [expr {[on_grid $edge 0.144] + $height}]

# SRAMs in four pairs across the middle of the band, the pair's pin edges facing
# the west bank of a pair is mirrored (MY) so that its pins, on the west edge in R0, face east
# the crossbar and free list of the pair sit in the 24 um between them
# the west end of the band is left to the register bank, dividers and reset synchronizers
set gap 24
set west_end 40
lassign [size [$block findInst [lindex $srams 0]]] sram_width sram_height
set sram_y [on_grid [expr {($band_bottom + $die_top - $sram_height) / 2}] 0.144]
set pitch [expr {($die_right - $west_end) / ([llength $srams] / 2)}]
for {set pair 0} {$pair < [llength $srams] / 2} {incr pair} {
  set centre [expr {$west_end + ($pair + 0.5) * $pitch}]
  place_macro -macro_name [lindex $srams [expr {2 * $pair}]] \
    -location [list [on_grid [expr {$centre - $gap / 2 - $sram_width}] 0.432] $sram_y] -orientation MY
  place_macro -macro_name [lindex $srams [expr {2 * $pair + 1}]] \
    -location [list [on_grid [expr {$centre + $gap / 2}] 0.432] $sram_y] -orientation R0
}
