source [file join [file dirname [info script]] scan_common.tcl]
source [file join [file dirname [info script]] spare_common.tcl]

# spare flip-flops are replaced like the others. a spare logic cell whose output has a
# load is in use and past the floorplan step's removals, so it is released too, because
# repair stops with RSZ-3006 on a net that it must buffer when one of its loads is dont_touch.
set in_use 0
foreach inst [spare_cells] {
  if {[spare_flop $inst]} {
    $inst setDoNotTouch 0
    continue
  }
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      $inst setDoNotTouch 0
      incr in_use
      break
    }
  }
}
utl::info FLW 119 "$in_use spare logic cells in use released from dont_touch"

# every flop that clk reaches in shift mode becomes a scan flop here, ahead of
# the supply connections and of placement, which then sees its real size. the
# chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
set skipped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $::scan_twin $master]} {
    continue
  }
  if {![shift_clock_flop $inst]} {
    incr skipped
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $::scan_twin $master]] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  incr swapped
}
utl::info FLW 21 "$swapped flops on clk in shift mode replaced by scan flops, $skipped flops on other clocks kept"

# the cluster ties drive up to 15 pins, over the fanout limit, and repair must not
# split them, since every tied pin stays on its cluster's own tie. a tie net takes the
# name of any signal merged into it (u_spare_cfg1.dff0_in), so each is found from its
# tie cell's output.
set tie_cells 0
set tie_nets 0
foreach inst [spare_cells] {
  if {[regexp {^u_core\.u_spare_[a-z]+[0-9]*\.u_tie(hi|lo)$} [$inst getName]]} {
    incr tie_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        $net setDoNotTouch 1
        incr tie_nets
      }
    }
  }
}
if {$tie_nets != $tie_cells} {
  utl::error FLW 118 "$tie_nets spare tie nets for $tie_cells cluster tie cells"
}
utl::info FLW 112 "$tie_nets spare tie nets dont_touch"
