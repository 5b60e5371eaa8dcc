source [file join [file dirname [info script]] scan_common.tcl]
source [file join [file dirname [info script]] spare_common.tcl]

# spare flip-flops are replaced like the others
foreach inst [spare_cells] {
  if {[spare_flop $inst]} {
    $inst setDoNotTouch 0
  }
}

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

# the cluster ties drive 13 and 14 pins, over the fanout limit, and repair must not
# split them, since every tied pin stays on its cluster's own tie
set tie_nets 0
foreach inst [spare_cells] {
  if {[regexp {^u_core\.u_spare_[a-z]+[0-9]*\.u_tie(hi|lo)$} [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        $net setDoNotTouch 1
        incr tie_nets
      }
    }
  }
}
utl::info FLW 112 "$tie_nets spare tie nets dont_touch"
