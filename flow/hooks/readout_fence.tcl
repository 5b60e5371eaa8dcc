# the divider, its output registers and the rd_clk delay cells sit together over the
# rd_clk pad, in the middle of the readout pads. the fence is made only now because
# global placement counts the whole notch blockage inside so small a region and
# diverges (GPL-0304). detailed placement legalizes the cells inside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc loads {net} {
  set insts {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend insts [$iterm getInst]
    }
  }
  return $insts
}

set divider_buffer [$block findInst u_core.u_readout.u_rd_div_buf]
set pad [$block findInst u_pad_rd_clk]
set members [list [net_driver [[$divider_buffer findITerm A] getNet]] $divider_buffer]

# the inverter of the falling-edge registers, their test clock muxes, the registers, and
# the delay chain to the pad
set registers 0
foreach inst [loads [[$divider_buffer findITerm X] getNet]] {
  while {$inst ne $pad && [$inst isDoNotTouch]} {
    lappend members $inst
    set inst [lindex [loads [[$inst findITerm X] getNet]] 0]
  }
  if {$inst eq $pad} {
    continue
  }
  if {![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
    utl::error FLW 62 "rd_div drives [$inst getName], neither an inverter nor the rd_clk branch"
  }
  lappend members $inst
  foreach mux [loads [[$inst findITerm Y] getNet]] {
    if {![string match sg13g2_mux2_* [[$mux getMaster] getName]]} {
      utl::error FLW 62 "the rd_div inverter drives [$mux getName], not a test clock mux"
    }
    lappend members $mux
    foreach register [loads [[$mux findITerm X] getNet]] {
      lappend members $register
      incr registers
    }
  }
}
if {$registers != 10} {
  utl::error FLW 63 "rd_div clocks $registers registers, not the ten output registers"
}

set box [lmap value $::env(READOUT_REGION) {expr {round($value * $dbu)}}]
set region [odb::dbRegion_create $block readout]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}$box
set group [odb::dbGroup_create $region readout]
lassign $box x1 y1 x2 y2
foreach inst $members {
  $group addInst $inst
  $inst setLocation [expr {($x1 + $x2) / 2}] $y1
}
utl::info FLW 65 "readout fence holds [llength $members] cells"
