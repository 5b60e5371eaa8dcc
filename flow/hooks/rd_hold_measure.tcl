# hold and setup at the data, scan and reset pins of the rd_div registers with one corner
# loaded, for the readout hold repair in cts_repair.tcl
set corner $::env(RD_HOLD_CORNER)
set rc_corner [lindex [split $corner _] 0]
foreach lib $::env([string toupper $rc_corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RD_HOLD_ODB)
set ::env(TIMING_CORNER) $rc_corner
source $::env(LAYER_PARASITICS_FILE)
read_sdc $::env(RD_HOLD_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set registers [all_registers -clock rd_div]
if {[llength $registers] == 0} {
  error "no registers on rd_div"
}
set pins {}
foreach register $registers {
  foreach name {D SCD RESET_B} {
    set pin [get_pins -of_objects $register -filter "lib_pin_name == $name"]
    if {[llength $pin] != 1} {
      error "[get_full_name $register]: no $name pin"
    }
    lappend pins $pin
  }
}

proc rd_hold_slacks {pins} {
  set slacks {}
  foreach pin $pins {
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {![string is double -strict $hold] || ![string is double -strict $setup] || abs($hold) > 1e3 || abs($setup) > 1e3} {
      error "[get_full_name $pin]: no hold or setup check (hold $hold, setup $setup)"
    }
    lappend slacks $hold $setup
  }
  return $slacks
}
set before [rd_hold_slacks $pins]

# one delay cell on every pin in this session only, to measure what a cell adds here
foreach pin $pins {
  set location [lmap value [[sta::sta_to_db_inst [$pin instance]] getLocation] {ord::dbu_to_microns $value}]
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -location $location -load_pins $pin \
    -buffer_name u_rd_hold_trial -net_name rd_hold_trial
}
estimate_parasitics -placement
set after [rd_hold_slacks $pins]

set table [open $::env(RD_HOLD_TABLE) w]
foreach pin $pins {hold setup} $before {trial_hold trial_setup} $after {
  puts $table [join [list [get_full_name $pin] $corner [format %.4f $hold] [format %.4f $setup] \
    [format %.4f [expr {$trial_hold - $hold}]]] "\t"]
}
close $table
