# the registers that held_registers.tcl held for global placement go back to repair
# and legalization, then the scan chains are stitched by location
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 92 "$released held registers released"

source [file join [file dirname [info script]] scan_stitch.tcl]
