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

# partitions in a row along the south edge, channel 0 at the west
set x $edge
foreach name $partitions {
  set inst [$block findInst $name]
  lassign [size $inst] width height
  place_macro -macro_name $name -location [list $x $edge] -orientation R0
  set x [expr {$x + $width + $channel}]
}
set band_bottom [expr {$edge + $height}]

# SRAMs in four pairs across the middle of the band, the pair's pin edges facing
# the west bank of a pair is mirrored (MY) so that its pins, on the west edge in R0, face east
# the crossbar and free list of the pair sit in the 24 um between them
# the west end of the band is left to the register bank, dividers and reset synchronizers
set gap 24
set west_end 40
lassign [size [$block findInst [lindex $srams 0]]] sram_width sram_height
set sram_y [expr {($band_bottom + $die_top - $sram_height) / 2}]
set pitch [expr {($die_right - $west_end) / ([llength $srams] / 2)}]
for {set pair 0} {$pair < [llength $srams] / 2} {incr pair} {
  set centre [expr {$west_end + ($pair + 0.5) * $pitch}]
  place_macro -macro_name [lindex $srams [expr {2 * $pair}]] \
    -location [list [expr {$centre - $gap / 2 - $sram_width}] $sram_y] -orientation MY
  place_macro -macro_name [lindex $srams [expr {2 * $pair + 1}]] \
    -location [list [expr {$centre + $gap / 2}] $sram_y] -orientation R0
}
