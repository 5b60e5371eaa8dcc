set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $::env(NOTCH_AREA) {expr {round($value * $dbu)}}] notch_x1 notch_y1 notch_x2 notch_y2

# rows end at the notch
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $notch_y2 || [$box yMax] <= $notch_y1 || [$box xMax] <= $notch_x1} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  lassign [$row getOrigin] x y
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($notch_x1 - $x) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
  }
}

# rows under the SRAMs and their halos
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# no cells, signal wires or straps in the notch
odb::dbBlockage_create $block $notch_x1 $notch_y1 $notch_x2 $notch_y2
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $notch_x1 $notch_y1 $notch_x2 $notch_y2
}
