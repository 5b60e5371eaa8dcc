# power of one database by instance at the typical corner, with placement-estimated
# parasitics or a SPEF, and the pin activities of a gate-level workload simulation
# of the same netlist (make power-groups)
foreach lib $::env(TYP_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)
read_sdc $::env(POWER_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}

# activity per pin or port: transitions per second and duty. a name is the full
# name with '.' before the pin and no escapes.
proc apply_activity {name density duty} {
  set dot [string last . $name]
  if {$dot < 0} {
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} {
      return 0
    }
    # the clocks' own activity comes from their definitions
    if {[llength [get_clocks -quiet $name]] == 0} {
      sta::set_power_input_port_activity $port $density $duty
    }
    return 1
  }
  set inst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$dot - 1}]]]
  set pin [sta::find_pin "$inst/[string range $name [expr {$dot + 1}] end]"]
  if {$pin eq "NULL" || $pin eq ""} {
    return 0
  }
  sta::set_power_pin_activity $pin $density $duty
  return 1
}

set stream [open $::env(POWER_ACTIVITY)]
set text [read $stream]
close $stream
set found 0
set missing {}
foreach {- quoted density duty} [regexp -all -inline -line {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $text] {
  set name [subst -nocommands -novariables $quoted]
  if {[catch {apply_activity $name $density $duty} matched]} {
    utl::error FLW 90 "activity of $name ($density, $duty): $matched"
  }
  if {$matched} {
    incr found
  } else {
    lappend missing $name
  }
}
utl::info FLW 91 "activity set on $found pins and ports, [llength $missing] names not found"
if {$found == 0} {
  utl::error FLW 92 "no activity name matched the design"
}
foreach name [lrange $missing 0 9] {
  utl::info FLW 93 "not in the design: $name"
}

# one line per instance: name, master, kind, then internal, switching, leakage and
# total power in watts
set scene [sta::cmd_scene]
set stream [open $::env(POWER_REPORT) w]
puts $stream "# activity on $found pins and ports, [llength $missing] names not found"
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isPad] || [$master getType] eq "PAD_SPACER"} {
    set kind pad
  } elseif {[string match sg13g2_*df* [$master getName]]} {
    set kind register
  } else {
    set kind logic
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set kind clock
      }
    }
  }
  set power [sta::instance_power [sta::find_instance [$inst getName]] $scene]
  puts $stream "[$inst getName]\t[$master getName]\t$kind\t[join $power \t]"
}
close $stream
report_power -digits 6
