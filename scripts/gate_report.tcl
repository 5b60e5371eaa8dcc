# clock gates of one database after the tree, with one corner loaded: each gate's
# place against its registers, its subtree's latency and slew at the registers, the
# clock gating check at its enable, and the worst setup and hold of the chip
# (make gate-report)
set corner [expr {[info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : "slow"}]
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(GATE_ODB)
read_sdc $::env(GATE_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# registers below a net, through the tree's buffers and inverters
proc gate_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*df* $master] || [[$inst getMaster] isBlock]} {
      lappend sinks $iterm
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[gate_sinks [$output getNet]]
        }
      }
    } else {
      utl::error FLW 95 "[$inst getName] ($master) in a gated subtree"
    }
  }
  return $sinks
}

set stream [open $::env(GATE_REPORT) w]
puts $stream [format "%-48s %5s %8s %8s %8s %7s %7s %7s %7s %7s" gate regs x y dist_max lat_min lat_max slew_max gate_setup gate_hold]
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  incr gates
  lassign [$inst getLocation] gx gy
  set sinks [gate_sinks [[$inst findITerm GCLK] getNet]]
  if {[llength $sinks] == 0} {
    utl::error FLW 96 "[$inst getName] drives no register"
  }
  set distance 0
  set latencies {}
  set slews {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {max($distance, abs($x - $gx) + abs($y - $gy))}]
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lappend latencies [get_property $pin arrival_max_rise]
    lappend slews [get_property $pin slew_max]
  }
  set enable [sta::find_pin "[$inst getName]/GATE"]
  set name [string map {\\ {}} [$inst getName]]
  puts $stream [format "%-48s %5d %8.1f %8.1f %8.1f %7.3f %7.3f %7.3f %7.3f %7.3f" $name [llength $sinks] \
    [ord::dbu_to_microns $gx] [ord::dbu_to_microns $gy] [ord::dbu_to_microns $distance] \
    [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] [tcl::mathfunc::max {*}$slews] \
    [get_property $enable slack_max] [get_property $enable slack_min]]
}
if {$gates == 0} {
  utl::error FLW 97 "no clock gate in $::env(GATE_ODB)"
}
puts $stream "corner $corner, [file tail $::env(GATE_SDC)], $gates gates"
puts $stream "worst setup [sta::format_time [sta::worst_slack_cmd max] 3] ns, worst hold [sta::format_time [sta::worst_slack_cmd min] 3] ns"
close $stream
report_checks -path_delay max -group_path_count 5 -format end -digits 3 >> $::env(GATE_REPORT)
