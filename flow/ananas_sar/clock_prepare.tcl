set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
# the trunks and the trees' inner nets run on M5 to M7 (fastroute.tcl)
set_wire_rc -clock -layer M6

set port_net [[$block findBTerm clk_core] getNet]
set pin_box [[$block findBTerm clk_core] getBBox]
set pin_x [$pin_box xMax]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# a location on the site grid of the nearest row that spans x, since firm cells are not legalized
proc place_firm {inst x y} {
  set best ""
  set width [[$inst getMaster] getWidth]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x + $width > [$box xMax]} {
      continue
    }
    set distance [expr {abs([lindex [$row getOrigin] 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 930 "no row spans x = [ord::dbu_to_microns $x] um for [$inst getName]"
  }
  lassign [$best getOrigin] origin_x origin_y
  set site [[$best getSite] getWidth]
  set height [[$inst getMaster] getHeight]
  set left [expr {$origin_x + round(double($x - $origin_x) / $site) * $site}]
  # firm cells are not legalized, so the site steps east past taps and earlier firm cells
  if {![info exists ::firm_boxes]} {
    set ::firm_boxes {}
    foreach other [[ord::get_db_block] getInsts] {
      if {[$other getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
        set box [$other getBBox]
        lappend ::firm_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  for {set step 0} {$step < 200} {incr step} {
    set clear 1
    foreach box $::firm_boxes {
      lassign $box x0 y0 x1 y1
      if {$left < $x1 && $left + $width > $x0 && $origin_y < $y1 && $origin_y + $height > $y0} {
        set clear 0
        break
      }
    }
    if {$clear} {
      break
    }
    incr left $site
  }
  $inst setOrient [$best getOrient]
  $inst setLocation $left $origin_y
  $inst setPlacementStatus FIRM
  lappend ::firm_boxes [list $left $origin_y [expr {$left + $width}] [expr {$origin_y + $height}]]
}

# buffers that placement put on a clock net come out, back to the cell that makes the clock
proc strip_buffers {net} {
  set driver [driver_of $net]
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]
         && ![string match *u_core_buffer* [[$driver getInst] getName]]} {
    set buffer [$driver getInst]
    set upstream [[$buffer findITerm A] getNet]
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $upstream
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $upstream
    set driver [driver_of $net]
  }
  return $net
}

# buffers from a net's driver along an L-shaped way (vertical leg first) to a point, one every
# CLOCK_TRUNK_STEP um and one at the end, firm on the site grid; returns the last net
proc trunk_leg {net from to name} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
  set step [expr {$::env(CLOCK_TRUNK_STEP) * $micron}]
  lassign $from x0 y0
  lassign $to x1 y1
  set rise [expr {abs($y1 - $y0)}]
  set length [expr {$rise + abs($x1 - $x0)}]
  set count [expr {max(1, int(ceil(double($length) / $step)))}]
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {double($length) * $i / $count}]
    if {$along <= $rise} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $along}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $rise)}]
      set y $y1
    }
    set buffer [odb::dbInst_create $block $master ${name}_$i]
    place_firm $buffer [expr {round($x)}] [expr {round($y)}]
    # a net never shares its buffer's name: reading the top's SPEF, sta took such names for the
    # instance and dropped 5,908 nodes of the trunks (run 09)
    set out [odb::dbNet_create $block ${name}_${i}_out]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    lappend ::trunk_nets $out
    set net $out
  }
  return $net
}

# one trunk, an H over the partitions' pins of one clock: from its root cell along the band's bottom
# rows to the middle of the partition row, out to the middle of each half and on to each pin, so
# that every pin is as far from the root as the farthest. shift moves the trunk east, so that the
# three trunks run side by side; returns each partition's last net
proc build_trunk {root clock partitions shift} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  lassign [$root getLocation] root_x root_y
  set pins {}
  foreach partition $partitions {
    set box [[$partition findITerm $clock] getBBox]
    lappend pins [list $partition [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax]]
  }
  set pins [lsort -integer -index 1 $pins]
  set spine_y [expr {[lindex $pins 0 2] + round((4.32 + $shift) * $micron)}]
  set branch_y [expr {$spine_y + round(2.16 * $micron)}]
  set centre_x [expr {([lindex $pins 0 1] + [lindex $pins end 1]) / 2}]
  # the root cell drives one trunk repeater beside it, not the trunk's first leg: in run 24 the
  # gates (ICGx1) and the core buffer (BUFx4) each drove about 109 um of wire to the first
  # repeater, the gates' outputs had 378 and 401 ps of slew at SS, and the divided pins were
  # reached up to about 70 ps after the core pin. Each of the three roots now sees the same load
  set master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
  set start [odb::dbInst_create $block $master ${clock}_trunk_start]
  set root_width [[$root getMaster] getWidth]
  place_firm $start [expr {$root_x + $root_width + round(0.54 * $micron)}] $root_y
  set start_net [odb::dbNet_create $block ${clock}_trunk_start_out]
  $start_net setSigType CLOCK
  [$start findITerm A] connect [[output_of $root] getNet]
  [$start findITerm Y] connect $start_net
  lappend ::trunk_nets $start_net
  lassign [$start getLocation] start_x start_y
  set centre [trunk_leg $start_net [list $start_x $start_y] [list $centre_x $spine_y] ${clock}_trunk]
  set half [expr {[llength $pins] / 2}]
  set leaves {}
  foreach side {west east} group [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] {
    set middle_x [expr {([lindex $group 0 1] + [lindex $group end 1]) / 2}]
    set middle [trunk_leg $centre [list $centre_x $branch_y] [list $middle_x $branch_y] ${clock}_trunk_$side]
    foreach entry $group {
      lassign $entry partition pin_x pin_y
      set leaf [trunk_leg $middle [list $middle_x $branch_y] [list $pin_x [expr {$pin_y + round(2.16 * $micron)}]] \
        ${clock}_trunk_[$partition getName]]
      set iterm [$partition findITerm $clock]
      $iterm disconnect
      $iterm connect $leaf
      dict set leaves [$partition getName] $leaf
    }
  }
  utl::info FLW 931 "$clock trunk: [llength $pins] partition pins, its middle at [ord::dbu_to_microns $centre_x] um"
  return $leaves
}

# partitions, west to east
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sar_channel"} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $partitions]
set first [lindex $partitions 0]

# the three root cells: the core buffer and the two clock gates, found from a partition's clock pins
set roots {}
foreach clock {clk_core clk_div2 clk_div4} {
  set net [strip_buffers [[$first findITerm $clock] getNet]]
  set root [[driver_of $net] getInst]
  set master [[$root getMaster] getName]
  if {($clock eq "clk_core" && ![string match BUF* $master]) || ($clock ne "clk_core" && ![string match ICG* $master])} {
    utl::error FLW 935 "$clock: the partitions' pin is driven by [$root getName] ($master), not by its root cell"
  }
  dict set roots $clock $root
}

# root cells in a column beside the pin, each as far from it as the others
set row 0
foreach clock {clk_core clk_div2 clk_div4} {
  place_firm [dict get $roots $clock] [expr {$pin_x + round(3 * $micron)}] [expr {$pin_y + round((1.08 * $row - 1.08) * $micron)}]
  incr row
}

# the gates' enable flip-flops stand beside the gates, so that the gating check's wire is short
set column 0
foreach clock {clk_div2 clk_div4} {
  set enable [[[dict get $roots $clock] findITerm ENA] getNet]
  set flop [[driver_of $enable] getInst]
  $flop setLocation [expr {$pin_x + round((8 + 3 * $column) * $micron)}] [expr {$pin_y - round(1.08 * $micron)}]
  $flop setPlacementStatus PLACED
  utl::info FLW 936 "$clock gate enable [$flop getName] beside its gate"
  incr column
}

# trunks from each root cell to the four partitions, the divided ones beside the core's
set ::trunk_nets {}
set shift 0
foreach clock {clk_core clk_div2 clk_div4} {
  dict set trunk_leaves $clock [build_trunk [dict get $roots $clock] $clock $partitions $shift]
  set shift [expr {$shift + 1.08}]
}

# the top's own clk_core registers, by the partition they stand above: each group gets a tree of its
# own from the trunk's end at that partition's pin, padded after the tree to the partitions' flops
set core_net [[output_of [dict get $roots clk_core]] getNet]
set ::register_nets {}
set groups {}
set bounds {}
foreach partition $partitions {
  set box [$partition getBBox]
  lappend bounds [expr {([$box xMin] + [$box xMax]) / 2}]
}
set ::sram_clock_pins {}
foreach iterm [$core_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    # SRAM clock pins leave the tree builder, which would give them a macro tree of their own,
    # and join their group's tree after it is built
    lappend ::sram_clock_pins [list [$inst getName] [$iterm getMTerm]]
    $iterm disconnect
    continue
  }
  if {![regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set nearest 0
  for {set i 1} {$i < [llength $bounds]} {incr i} {
    if {abs($x - [lindex $bounds $i]) < abs($x - [lindex $bounds $nearest])} {
      set nearest $i
    }
  }
  dict lappend groups $nearest $iterm
}
set master [$db findMaster $::env(CLOCK_TRUNK_BUFFER)]
dict for {index iterms} $groups {
  set partition [lindex $partitions $index]
  set leaf [dict get $trunk_leaves clk_core [$partition getName]]
  set buffer [odb::dbInst_create $block $master clock_regs_$index]
  set box [[$partition findITerm clk_core] getBBox]
  place_firm $buffer [expr {[$box xMin] + round(4 * $micron)}] [expr {[$box yMax] + round(6.48 * $micron)}]
  set net [odb::dbNet_create $block clk_core_regs_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  lappend ::register_nets [$net getName]
  utl::info FLW 937 "register group $index: [llength $iterms] clock pins on clk_core_regs_$index"
}

# what stays on the root net: the test legs of the pclk mux, which in shift take the core pin
set left [lmap iterm [$core_net getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}}]
utl::info FLW 938 "on the core root beside the trunk: $left"

# pclk: its tree starts at the bypass mux's output, which stays by the west pins. Run 15 took the
# net one cell further on, as for a mux of two levels; synthesis now makes the mux one AO21 gate,
# so that net was a pclk register's output: the tree and 15 delay buffers went onto a data net, and
# the 86 pclk registers were left to the repair's buffers (94 to 201 ps at SS against 633 ps). Any
# buffer that placement's repair puts on the mux's output goes, and every register pin below it
# hangs on that net before the tree is built
set pclk_mux [[lindex [[[$block findBTerm pclk] getNet] getITerms] 0] getInst]
if {[string match BUF* [[$pclk_mux getMaster] getName]]} {
  utl::error FLW 943 "pclk enters a buffer ([$pclk_mux getName]) ahead of its bypass mux"
}
set pclk_net [[output_of $pclk_mux] getNet]
set pclk_buffers {}
set pclk_sinks {}
set pending [list $pclk_net]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend pclk_buffers $inst
      set output [output_of $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    } elseif {$net ne $pclk_net} {
      lappend pclk_sinks $iterm
    }
  }
}
foreach iterm $pclk_sinks {
  $iterm disconnect
  $iterm connect $pclk_net
}
foreach inst $pclk_buffers {
  set output [output_of $inst]
  set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
$pclk_net setSigType CLOCK
utl::info FLW 944 "pclk tree on [$pclk_net getName]: [llength $pclk_buffers] repair buffers removed, [llength $pclk_sinks] pins moved onto it"
set ::pclk_net [$pclk_net getName]

# the trunks keep a wide rule, the trees' own nets the default one. 0.160 um is the narrowest width
# that the rules allow above the minimum on M6 and M7 (no even multiple of 32 nm); sign-off's
# extraction times it at the minimum width's resistance, so the gain it reads is the spacing's.
# The spacing is the 72 nm that the LEF's M6 and M7 spacing tables require beside a wire wider
# than 33 nm: at 64 nm the router held neighbours to the rule and sign-off found an M6 spacing
# marker beside clk_div4_trunk_2_out in run 26
create_ndr -name clock_trunk -width {M6:M7 0.160} -spacing {M6:M7 0.072}
foreach net $::trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -apply_ndr none -clk_nets [concat $::register_nets $::pclk_net]]
utl::info FLW 921 "clock trees on: $::register_nets $::pclk_net"
