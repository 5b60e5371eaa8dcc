# each lane's operand and product registers (e2_a, e2_b, e3_product) are held in
# five rows at the middle of its bank's pin edge through global placement, so that
# the multiplier between them stays on the bank's side of the bank rows.
#
# without them the crossbar, which delivers the operands from the hub through the
# gap, pulled lane 1's operands and multiplier into channel N while its bank B1
# and product registers face channel S: at placement density 0.72 its gates spread
# over 300 um of channel N, and setup before the repair after routing was -3.114 ns
# (run 41). holding every lane register at its bank instead (runs 23 to 35) kept
# the lanes together but crowded the channels at density 0.62. with these 45
# registers a lane, placement read -0.026 ns and the tree +0.088 ns (run 42).
# post_global_place.tcl frees them again for repair and legalization.
set block [ord::get_db_block]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set core [$block getCoreArea]
set site_width [ord::microns_to_dbu 0.48]
set row_height [ord::microns_to_dbu 3.78]
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

# the registers take rows 2 to 6 counted from the bank's halo; rows 0 and 1 stay
# free for the read data and sum registers, which placement puts at the bank's pins
set first_held_row 2
set held_rows 5

proc held_snap {value origin step direction} {
  set steps [expr {double($value - $origin) / $step}]
  set steps [expr {$direction > 0 ? int(ceil($steps - 1e-9)) : int(floor($steps + 1e-9))}]
  return [expr {$origin + $steps * $step}]
}

# each lane's bank and its operand and product registers
set banks [dict create]
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^u_core\.g_lane\[(\d)\]\.u_lane\.(.*)$} $name -> lane rest]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_2P* $master]} {
    dict set banks $lane $inst
  } elseif {[string match sg13g2_*dfrbp* $master] && [regexp {^(e2_a|e2_b|e3_product)\[} $rest]} {
    dict lappend registers $lane $inst
  }
}
if {[dict size $banks] != 8} {
  utl::error FLW 90 "[dict size $banks] lane banks found, not 8"
}

set held 0
dict for {lane bank} $banks {
  if {![dict exists $registers $lane]} {
    utl::error FLW 90 "lane $lane: no operand or product registers found"
  }
  set box [$bank getBBox]
  # a bank in MX faces up, its pin edge on top
  if {[$bank getOrient] eq "MX"} {
    set first [held_snap [expr {[$box yMax] + $halo}] [$core yMin] $row_height 1]
    set step $row_height
  } else {
    set first [expr {[held_snap [expr {[$box yMin] - $halo}] [$core yMin] $row_height -1] - $row_height}]
    set step [expr {-$row_height}]
  }

  # in name order, the same number in each row, each row centred on the bank
  set sorted [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [dict get $registers $lane]]
  set per_row [expr {([llength $sorted] + $held_rows - 1) / $held_rows}]
  for {set row 0} {$row < $held_rows} {incr row} {
    set insts [lrange $sorted [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]
    set width 0
    foreach inst $insts {
      incr width [[$inst getMaster] getWidth]
    }
    set y [expr {$first + ($first_held_row + $row) * $step}]
    set x [held_snap [expr {([$box xMin] + [$box xMax] - $width) / 2}] [$core xMin] $site_width 1]
    foreach inst $insts {
      $inst setLocation $x $y
      $inst setOrient [dict get $row_orient $y]
      $inst setPlacementStatus FIRM
      incr x [[$inst getMaster] getWidth]
      incr held
    }
  }
}
utl::info FLW 91 "$held lane operand and product registers held at their banks for global placement"
