# pdngen's -connect_to_pads finds no pin of these pads that faces the core, so
# the straps from each core supply pad to its ring are drawn here. a VDD pad
# reaches the outer VDD ring from its TopMetal2 port and a VSS pad the inner VSS
# ring from its TopMetal1 bus. a strap is narrowed where a strap of the other
# net already runs across the ring.
proc micron {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# the side of the die that a pad row cell is nearest to, since the core does not span the ring
proc pad_side {inst} {
  set box [$inst getBBox]
  set die [[ord::get_db_block] getDieArea]
  set gaps [list [expr {[$box yMin] - [$die yMin]}] south [expr {[$die yMax] - [$box yMax]}] north \
    [expr {[$box xMin] - [$die xMin]}] west [expr {[$die xMax] - [$box xMax]}] east]
  return [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
}

# depth is measured from the die side of the pad row toward the core
proc depth_to_coordinate {side depth} {
  set offset [micron [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]]
  set die [[ord::get_db_block] getDieArea]
  switch $side {
    south { return [expr {[$die yMin] + $offset + $depth}] }
    north { return [expr {[$die yMax] - $offset - $depth}] }
    west { return [expr {[$die xMin] + $offset + $depth}] }
    east { return [expr {[$die xMax] - $offset - $depth}] }
  }
}

# a rectangle from a span along the side and a span toward the core
proc side_rect {side along_low along_high across_a across_b} {
  set low [expr {min($across_a, $across_b)}]
  set high [expr {max($across_a, $across_b)}]
  if {$side in {south north}} {
    return [list $along_low $low $along_high $high]
  }
  return [list $low $along_low $high $along_high]
}

proc ring_segment {net side} {
  set core [[ord::get_db_block] getCoreArea]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING"} {
        continue
      }
      set horizontal [expr {[$box getDX] > [$box getDY]}]
      switch $side {
        south { set match [expr {$horizontal && [$box yMax] < [$core yMin]}] }
        north { set match [expr {$horizontal && [$box yMin] > [$core yMax]}] }
        west { set match [expr {!$horizontal && [$box xMax] < [$core xMin]}] }
        east { set match [expr {!$horizontal && [$box xMin] > [$core xMax]}] }
      }
      if {$match} {
        return $box
      }
    }
  }
  utl::error FLW 50 "no $side ring segment of [$net getName]"
}

# the widest part of the span along the side that clears other nets on the layer,
# and the grid's own stripes of the same net: a strap edge 0.28 um beside a VSS
# stripe that runs on past the ring left a notch under the TopMetal1 space of
# 1.64 um (TM1.b, run 56). the ring itself and the straps drawn here do not block.
# a strap is wider than 5 um, and beside the ring it can run for more than 50 um,
# so on TopMetal2 it keeps the kit's 5 um space for such lines (TM2.bR)
proc free_span {side layer net along_low along_high across_a across_b} {
  set clearance [micron [expr {[$layer getName] eq "TopMetal2" ? 5.0 : 2.0}]]
  set blocked {}
  lassign [side_rect $side $along_low $along_high $across_a $across_b] x1 y1 x2 y2
  foreach other [[ord::get_db_block] getNets] {
    if {[$other getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$other getSWires] {
      if {$other eq $net && [lsearch -exact $::pad_strap_swires [$swire getId]] >= 0} {
        continue
      }
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        if {$other eq $net && [$box getWireShapeType] eq "RING"} {
          continue
        }
        if {[$box xMax] + $clearance <= $x1 || [$box xMin] - $clearance >= $x2
            || [$box yMax] + $clearance <= $y1 || [$box yMin] - $clearance >= $y2} {
          continue
        }
        if {$side in {south north}} {
          lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        } else {
          lappend blocked [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        }
      }
    }
  }
  set best {}
  set start $along_low
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span low high
    if {$low > $start && ($best eq {} || $low - $start > [lindex $best 1] - [lindex $best 0])} {
      set best [list $start [expr {min($low, $along_high)}]]
    }
    set start [expr {max($start, $high)}]
  }
  if {$start < $along_high && ($best eq {} || $along_high - $start > [lindex $best 1] - [lindex $best 0])} {
    set best [list $start $along_high]
  }
  return $best
}

# TopVia2 cuts at a 2 um pitch over a rectangle, leaving out every place where a
# via of the grid or the ring already joins the two top metals (TV2.a, TV2.b)
proc via_array {swire x1 y1 x2 y2} {
  set via [[ord::get_db_tech] findVia TopVia2EWNS]
  set top2 [[ord::get_db_tech] findLayer TopMetal2]
  set margin [micron 1.0]
  set pitch [micron 2.0]
  set clearance [micron 2.0]
  set taken {}
  foreach other [[$swire getNet] getSWires] {
    foreach box [$other getWires] {
      if {![$box isVia]} {
        continue
      }
      set master [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      if {[$master getTopLayer] ne $top2} {
        continue
      }
      if {[$box xMax] + $clearance < $x1 || [$box xMin] - $clearance > $x2
          || [$box yMax] + $clearance < $y1 || [$box yMin] - $clearance > $y2} {
        continue
      }
      lappend taken [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
  }
  set skipped 0
  for {set x [expr {$x1 + $margin}]} {$x <= $x2 - $margin} {incr x $pitch} {
    for {set y [expr {$y1 + $margin}]} {$y <= $y2 - $margin} {incr y $pitch} {
      set free 1
      foreach area $taken {
        lassign $area ax1 ay1 ax2 ay2
        if {$x > $ax1 && $x < $ax2 && $y > $ay1 && $y < $ay2} {
          set free 0
          break
        }
      }
      if {$free} {
        odb::dbSBox_create $swire $via $x $y STRIPE
      } else {
        incr skipped
      }
    }
  }
  if {$skipped > 0} {
    utl::info FLW 54 "[[$swire getNet] getName]: $skipped TopVia2 places left to the vias already there"
  }
}

# a strap wider than the slit rule allows (Slt.c, 30 um) is drawn as fingers of
# at most 25 um, 5 um apart (TM2.bR); the ring and the pad join them at the ends
proc fingers {low high} {
  set most [micron 25.0]
  set gap [micron 5.0]
  set count [expr {int(ceil(double($high - $low + $gap) / ($most + $gap)))}]
  set width [expr {($high - $low - ($count - 1) * $gap) / $count / 10 * 10}]
  set result {}
  for {set index 0} {$index < $count} {incr index} {
    set start [expr {$low + $index * ($width + $gap)}]
    lappend result [list $start [expr {$start + $width}]]
  }
  return $result
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [list [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}] [expr {min($ax2, $bx2)}] [expr {min($ay2, $by2)}]]
}

set block [ord::get_db_block]
set ::pad_strap_swires {}
set top1 [[ord::get_db_tech] findLayer TopMetal1]
set top2 [[ord::get_db_tech] findLayer TopMetal2]
set minimum_span [micron 10]
set margin [micron 7.5]

# the core is lower than the pad ring, so a pad can lie beyond the end of its
# ring side. Those pads go first, each with a stub that continues the ring side
# past its corner, so that the straps of the other side's pads give way to them.
set beyond {}
set within {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sg13g2_IOPadVdd { set net [$block findNet VDD] ; set start 141.5 }
    sg13g2_IOPadVss { set net [$block findNet VSS] ; set start 160.0 }
    default { continue }
  }
  set side [pad_side $inst]
  set ring [ring_segment $net $side]
  set box [$inst getBBox]
  if {$side in {south north}} {
    set reach [expr {min([$box xMax], [$ring xMax]) - max([$box xMin], [$ring xMin])}]
  } else {
    set reach [expr {min([$box yMax], [$ring yMax]) - max([$box yMin], [$ring yMin])}]
  }
  set entry [list $inst $net $start $side $ring]
  if {$reach < 2 * $margin + $minimum_span} {
    lappend beyond $entry
  } else {
    lappend within $entry
  }
}

foreach entry [concat $beyond $within] {
  lassign $entry inst net start side ring
  set box [$inst getBBox]
  set ring_rect [list [$ring xMin] [$ring yMin] [$ring xMax] [$ring yMax]]
  if {$side in {south north}} {
    set along [list [$box xMin] [$box xMax]]
    set ring_far [expr {$side eq "south" ? [$ring yMax] : [$ring yMin]}]
  } else {
    set along [list [$box yMin] [$box yMax]]
    set ring_far [expr {$side eq "west" ? [$ring xMax] : [$ring xMin]}]
  }
  set pad_near [depth_to_coordinate $side [micron $start]]

  if {[lsearch -exact $beyond $entry] >= 0} {
    lassign $along low high
    if {$side in {south north}} {
      set ring_rect [list [expr {min($low, [$ring xMin])}] [$ring yMin] [expr {max($high, [$ring xMax])}] [$ring yMax]]
    } else {
      set ring_rect [list [$ring xMin] [expr {min($low, [$ring yMin])}] [$ring xMax] [expr {max($high, [$ring yMax])}]]
    }
    set stub [odb::dbSWire_create $net ROUTED]
    lappend ::pad_strap_swires [$stub getId]
    odb::dbSBox_create $stub [$ring getTechLayer] {*}$ring_rect STRIPE
    utl::info FLW 53 "[$net getName] ring continued on the $side side to reach [$inst getName]"
  }

  # TopMetal2 runs across the TopMetal1 buses of the pad; only a VSS pad on a
  # north or south side can stay on TopMetal1, since that ring side is TopMetal2
  set layer [expr {[$net getName] eq "VSS" && $side in {south north} ? $top1 : $top2}]
  set span [free_span $side $layer $net [expr {[lindex $along 0] + $margin}] \
    [expr {[lindex $along 1] - $margin}] $pad_near $ring_far]
  if {$span eq {} || [lindex $span 1] - [lindex $span 0] < $minimum_span} {
    utl::error FLW 51 "no room for a strap from [$inst getName] to its ring"
  }

  set swire [odb::dbSWire_create $net ROUTED]
  lappend ::pad_strap_swires [$swire getId]
  set bus [side_rect $side {*}$span $pad_near [depth_to_coordinate $side [micron 178.0]]]
  set pieces [fingers {*}$span]
  # over the ring's width the strap is drawn whole: near a ring corner the end of
  # the ring side across it, on the strap's layer, would otherwise leave a gap
  # under 2 um to the next finger (TM2.b)
  if {$side in {south north}} {
    set ring_across [list [$ring yMin] [$ring yMax]]
  } else {
    set ring_across [list [$ring xMin] [$ring xMax]]
  }
  odb::dbSBox_create $swire $layer {*}[side_rect $side {*}$span {*}$ring_across] STRIPE
  foreach finger $pieces {
    set strap [side_rect $side {*}$finger $pad_near $ring_far]
    odb::dbSBox_create $swire $layer {*}$strap STRIPE
    if {[$ring getTechLayer] ne $layer} {
      via_array $swire {*}[overlap $strap $ring_rect]
    }
    if {[$net getName] eq "VSS" && $layer eq $top2} {
      via_array $swire {*}[overlap $strap $bus]
    }
  }
  utl::info FLW 52 "[$inst getName] strapped to the $side [$net getName] ring on [$layer getName]\
    in [llength $pieces] fingers"
}

# shapes of a strap's own net do not block it, so a strap can end short of another
# strap or of the ring of its net: a finger of u_pad_vdd1 stopped 1.34 um from the
# piece of u_pad_vdd0's strap over the west ring (TM2.b, run 69). every gap under the
# layer's space between a strap and another shape of its net, facing across an
# overlap, is filled.
proc fill_gap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set gap_x [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
  set gap_y [expr {max($by1 - $ay2, $ay1 - $by2)}]
  set over_x [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set over_y [expr {min($ay2, $by2) - max($ay1, $by1)}]
  if {$gap_x > 0 && $over_y > 0} {
    return [list $gap_x [list [expr {min($ax2, $bx2)}] [expr {max($ay1, $by1)}] \
      [expr {max($ax1, $bx1)}] [expr {min($ay2, $by2)}]]]
  }
  if {$gap_y > 0 && $over_x > 0} {
    return [list $gap_y [list [expr {max($ax1, $bx1)}] [expr {min($ay2, $by2)}] \
      [expr {min($ax2, $bx2)}] [expr {max($ay1, $by1)}]]]
  }
  return {}
}

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set straps {}
  set others {}
  foreach swire [$net getSWires] {
    set own [expr {[lsearch -exact $::pad_strap_swires [$swire getId]] >= 0}]
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ni [list $top1 $top2]} {
        continue
      }
      set shape [list [$box getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      if {$own} {
        lappend straps $shape
      } else {
        lappend others $shape
      }
    }
  }
  set filled 0
  set fill_wire {}
  for {set index 0} {$index < [llength $straps]} {incr index} {
    lassign [lindex $straps $index] layer rect
    foreach other [concat [lrange $straps [expr {$index + 1}] end] $others] {
      lassign $other other_layer other_rect
      if {$other_layer ne $layer} {
        continue
      }
      set gap [fill_gap $rect $other_rect]
      if {$gap eq {} || [lindex $gap 0] >= [$layer getSpacing]} {
        continue
      }
      if {$fill_wire eq {}} {
        set fill_wire [odb::dbSWire_create $net ROUTED]
      }
      odb::dbSBox_create $fill_wire $layer {*}[lindex $gap 1] STRIPE
      incr filled
    }
  }
  utl::info FLW 55 "$name: $filled gaps under the space between straps and shapes of the net filled"
}
