# The detailed router reads a routed net's segments at the layer's default width, even where the
# net's non-default rule draws them wider. In an ECO it then routes other nets beside a 160 nm clock
# trunk at the 32 nm spacing of default wires, where the LEF asks 72 nm from a wide wire: run 29's
# sign-off found six such gaps on M6, and the router's own check, run on that database, none. A
# rectangle over each wide segment makes the router see the wire as drawn. The rectangles cover
# only what the segments already cover (run 29's extraction came out the same with them), and the
# wires that the router did not touch are put back as they were.
#
# show_wide_wires: returns a list of net, kept copy and patched wire's contents.
# restore_wide_wires list report: puts back each wire that the router left as it was, and
# returns their number.

proc wire_contents {wire} {
  set contents {}
  for {set index 0} {$index < [$wire count]} {incr index} {
    lappend contents [$wire getOpcode $index] [$wire getData $index]
  }
  return $contents
}

proc show_wide_wires {} {
  set block [ord::get_db_block]
  set patched {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    set wire [$net getWire]
    if {$rule eq "NULL" || $wire eq "NULL"} {
      continue
    }

    # segments on layers where the rule is wider than the default
    set rectangles {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          continue
        }
        set layer [$shape getTechLayer]
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL" || [$layer_rule getWidth] <= [$layer getWidth]} {
          continue
        }
        lappend rectangles [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    if {![llength $rectangles]} {
      continue
    }

    set kept [odb::dbWire_create $net 1]
    odb::dbWire_append $kept $wire

    # the rectangles are encoded on a scratch net and appended
    set scratch [odb::dbNet_create $block wide_wire_patch]
    set patch [odb::dbWire_create $scratch]
    set encoder [odb::dbWireEncoder]
    $encoder begin $patch
    foreach rectangle $rectangles {
      lassign $rectangle layer x_min y_min x_max y_max
      $encoder newPath $layer ROUTED
      $encoder addPoint $x_min $y_min
      $encoder addRect 0 0 [expr {$x_max - $x_min}] [expr {$y_max - $y_min}]
    }
    $encoder end
    odb::dbWire_append $wire $patch
    odb::dbNet_destroy $scratch
    lappend patched [list $net $kept [wire_contents $wire]]
  }
  return $patched
}

# segments and vias of a wire, without its rectangles
proc wire_segments {wire} {
  set found {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set name [[$shape getTechVia] getName]
      } else {
        set name [[$shape getTechLayer] getName]
      }
      lappend found [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort -unique $found]
}

proc restore_wide_wires {patched report} {
  set restored 0
  foreach entry $patched {
    lassign $entry net kept contents
    set wire [$net getWire]
    # the router writes back every net of the regions that it routed again, so a net whose
    # segments and vias are those it had is put back too
    if {$wire eq "NULL" || ([wire_contents $wire] ne $contents
        && [wire_segments $wire] ne [wire_segments $kept])} {
      # the router routed part of the net again, so its result stays, with the rectangles, which
      # cover only metal that its segments draw anyway
      puts $report "wide wires: [$net getName] routed again in part, kept as the router left it"
      odb::dbWire_destroy $kept
      continue
    }
    odb::dbWire_destroy $wire
    set wire [odb::dbWire_create $net]
    odb::dbWire_append $wire $kept
    odb::dbWire_destroy $kept
    incr restored
  }
  return $restored
}
