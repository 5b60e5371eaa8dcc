source [file join [file dirname [info script]] spare_common.tcl]

# each cluster goes on one row at its place from flow/floorplan.mk, flip-flops at the
# ends and the ties in the middle, and stays there (FIRM) through placement
set order {u_dff0 u_mux0 u_nand0 u_nor0 u_a21oi u_xor u_inv0 u_tielo u_tiehi u_buf u_inv1 u_o21ai u_nor1
  u_nand1 u_mux1 u_dff1}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc spare_row {block x y width} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x + $width <= [$box xMax]} {
      return $row
    }
  }
  return NULL
}

set placed 0
foreach {place x y} $::env(SPARE_PLACES) {
  set cells {}
  set width 0
  foreach name $order {
    set inst [$block findInst u_core.u_spare_$place.$name]
    if {$inst eq "NULL"} {
      utl::error FLW 113 "spare cell u_core.u_spare_$place.$name not found"
    }
    lappend cells $inst
    incr width [[$inst getMaster] getWidth]
  }

  set site [expr {round(0.48 * $dbu)}]
  set start [expr {(round($x * $dbu - $width / 2) / $site) * $site}]
  set row [spare_row $block $start [expr {round($y * $dbu)}] $width]
  if {$row eq "NULL"} {
    utl::error FLW 114 "no row holds spare cluster $place at $x $y"
  }
  lassign [$row getOrigin] row_x row_y
  set start [expr {$row_x + (($start - $row_x) / $site) * $site}]
  foreach inst $cells {
    $inst setOrient [$row getOrient]
    $inst setLocation $start $row_y
    $inst setPlacementStatus FIRM
    incr start [[$inst getMaster] getWidth]
    incr placed
  }
  utl::info FLW 115 [format "spare cluster %s at %.2f %.2f" $place \
    [expr {double([lindex [[lindex $cells 0] getLocation] 0]) / $dbu}] [expr {double($row_y) / $dbu}]]
  set rows($place) [list $row [lindex [[lindex $cells 0] getLocation] 0]]
}

# the revision cells go on the row above the ring's cluster, where placement then
# pulls the ring's status load
lassign $rows(ring) row start
set y [expr {[lindex [$row getOrigin] 1] + [[$row getSite] getHeight]}]
set row [spare_row $block $start $y [expr {6 * round(1.92 * $dbu)}]]
if {$row eq "NULL"} {
  utl::error FLW 117 "no row above the ring's spare cluster for the revision cells"
}
foreach bit {0 1 2} {
  foreach name {u_tielo u_tiehi} {
    set inst [$block findInst u_core.u_ring.u_revision$bit.$name]
    if {$inst eq "NULL"} {
      utl::error FLW 113 "revision cell u_core.u_ring.u_revision$bit.$name not found"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $start [lindex [$row getOrigin] 1]
    $inst setPlacementStatus FIRM
    incr start [[$inst getMaster] getWidth]
    incr placed
  }
}
utl::info FLW 116 "$placed spare and revision cells placed"
