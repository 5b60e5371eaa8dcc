# started by flow/hooks/route_eco.tcl in a session of its own
foreach name {SRAM_HOLD_ODB SRAM_HOLD_SPEF SRAM_HOLD_SDC SRAM_HOLD_REPORT SLOW_LIB_FILES FAST_LIB_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 120 "$name is not set"
  }
}

# both corners, each on its own scaled extraction
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(SRAM_HOLD_ODB)
read_sdc $::env(SRAM_HOLD_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  set spef $::env(SRAM_HOLD_SPEF)_$corner.spef
  if {![file readable $spef]} {
    utl::error FLW 120 "$spef: no extraction for the $corner corner"
  }
  read_spef -corner $corner $spef
}

# inputs
set srams [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $srams] == 0} {
  utl::error FLW 121 "no SRAM instances in $::env(SRAM_HOLD_ODB)"
}
set kinds {DIN data BM data ADDR address MEN enable WEN enable REN enable}
set pins {}
foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
  if {[regexp {^[AB]_([A-Z]+)(\[[0-9]+\])?$} [get_property $pin lib_pin_name] -> function] &&
      [dict exists $kinds $function]} {
    lappend pins $pin
  }
}
if {[llength $pins] == 0} {
  utl::error FLW 121 "no data, address or enable inputs on the [llength $srams] SRAMs"
}

# worst path to each input
proc endpoint_slacks {pins delay scene} {
  set slacks [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -to $pins -scenes $scene \
      -group_path_count [llength $pins] -endpoint_path_count 1] {
    dict set slacks [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
  }
  return $slacks
}
set timed_pins {}
foreach pin $pins {
  if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
    lappend timed_pins $pin
  }
}
if {[llength $timed_pins] == 0} {
  utl::error FLW 122 "every SRAM input is tied, so nothing is timed"
}

# an extraction of another database leaves these nets without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [dict create]
foreach line [split [sta::redirect_string_end] "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    dict set unannotated $name 1
  }
}
set bare 0
foreach pin $timed_pins {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    if {[dict exists $unannotated [get_full_name $driver]]} {
      incr bare
    }
  }
}
if {$bare > 0} {
  utl::error FLW 122 "$bare driven SRAM inputs on nets that $::env(SRAM_HOLD_SPEF) does not annotate"
}
set holds [endpoint_slacks $timed_pins min fast]
set setups [endpoint_slacks $timed_pins max slow]

# a tied input is listed without slack, and one that is driven must have both checks
set target 0.05
set rows {}
set untimed {}
set short 0
lassign {1e9 {} 1e9 {}} worst_hold worst_hold_pin worst_setup worst_setup_pin
foreach pin $pins {
  set name [get_full_name $pin]
  regexp {^[AB]_([A-Z]+)} [get_property $pin lib_pin_name] -> function
  set kind [dict get $kinds $function]
  set value [sta::pin_sim_logic_value $pin]
  if {$value in {0 1}} {
    lappend rows [list $name $kind "tied $value" - -]
    continue
  }
  if {![dict exists $holds $name] || ![dict exists $setups $name]} {
    lappend untimed $name
    continue
  }
  set hold [dict get $holds $name]
  set setup [dict get $setups $name]
  if {![string is double -strict $hold] || ![string is double -strict $setup] || abs($hold) > 1e3 || abs($setup) > 1e3} {
    lappend untimed $name
    continue
  }
  lappend rows [list $name $kind driven [format %.3f $hold] [format %.3f $setup]]
  if {$hold < $target} {
    incr short
  }
  if {$hold < $worst_hold} {
    set worst_hold $hold
    set worst_hold_pin $name
  }
  if {$setup < $worst_setup} {
    set worst_setup $setup
    set worst_setup_pin $name
  }
}
if {[llength $untimed] > 0} {
  utl::error FLW 122 "[llength $untimed] driven SRAM inputs without a hold or setup check, first [lindex $untimed 0]"
}

set report [open $::env(SRAM_HOLD_REPORT) w]
puts $report "SRAM input hold at the fast corner and setup at the slow corner (ns), [file tail $::env(SRAM_HOLD_SDC)], extraction [file tail $::env(SRAM_HOLD_SPEF)]"
puts $report [format "%-52s %-8s %-7s %9s %9s" pin kind state hold setup]
foreach row [lsort -index 0 $rows] {
  puts $report [format "%-52s %-8s %-7s %9s %9s" {*}$row]
}
set summary [format "summary: %d SRAMs, %d inputs (%d tied), worst hold %.3f ns at %s, worst setup %.3f ns at %s, %d under %.3f ns" \
  [llength $srams] [llength $pins] [expr {[llength $pins] - [llength $timed_pins]}] \
  $worst_hold $worst_hold_pin $worst_setup $worst_setup_pin $short $target]
puts $report $summary
close $report
utl::info FLW 123 $summary
if {$short > 0} {
  utl::warn FLW 124 "$short SRAM inputs hold under $target ns at the fast corner"
}
