# A soft placement blockage along the north edge under the MAC client and QP record pins, 4 um
# deep from the core's top row. Run 41's router held six markers from its 31st pass on in one spot
# 1.3 to 3.5 um below the core's top, under the qp_in pins next to the MAC/QP boundary, where the
# gearbox cells of u_roce_builder, the pin wires on M3 and M5 and the supply stack met; at its
# fifth pass all 363 markers lay in the 10 um square around that spot. With no cells in the rows
# under the pins, the pin wires reach the cells below without crossing their pin access.
# Soft: global placement keeps cells out, while legalization and the repairs may use the rows.
# A hard blockage left the tap cells in those rows off the legal sites (DPL-0004 on 16 taps, and
# detailed placement's check failed).
# The pins' spans are those of flow/sar_channel/pins.tcl (0.53 to 0.98 of the die's width).
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {[$die xMax] - [$die xMin]}]
set x0 [expr {[$die xMin] + round(0.53 * $width)}]
set x1 [expr {[$die xMin] + round(0.98 * $width)}]
set y1 [$core yMax]
set y0 [expr {$y1 - round(4.0 * $micron)}]
set keepout [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
$keepout setSoft
puts [format "pin keep-out: soft placement blockage %.3f %.3f %.3f %.3f" \
  [expr {double($x0) / $micron}] [expr {double($y0) / $micron}] \
  [expr {double($x1) / $micron}] [expr {double($y1) / $micron}]]
