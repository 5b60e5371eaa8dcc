# spare clusters and revision cells, by the names that the RTL gives them
proc spare_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_core\.(u_spare_[a-z]+[0-9]*|u_ring\.u_revision[0-9])\.} [$inst getName]]} {
      lappend cells $inst
    }
  }
  if {[llength $cells] == 0} {
    utl::error FLW 110 "no spare or revision cells in the design"
  }
  return $cells
}

proc spare_flop {inst} {
  return [[$inst getMaster] isSequential]
}

# global_connect passes over dont_touch cells, so the kept cells are released for it
proc connect_spare_supplies {} {
  set kept {}
  foreach inst [spare_cells] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend kept $inst
    }
  }
  global_connect
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
}
