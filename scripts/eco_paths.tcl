# the paths through the nets that release 1.4's change made, at one corner
# make eco-paths (ECO_PATHS is the output, ECO_NETS the nets)
source [file join [file dirname [info script]] view_corner.tcl]

set file [open $::env(ECO_PATHS) w]
puts $file "corner\tcheck\tthrough\tstartpoint\tendpoint\tslack_ns"
foreach name $::env(ECO_NETS) {
  # through the net's driving pin, since a path through a net is not found at every net
  set net [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == output"]
  if {[llength $net] != 1} {
    error "no single driving pin on the net $name"
  }
  foreach {min_max check} {max setup min hold} {
    set ends [find_timing_paths -through $net -path_delay $min_max -group_path_count 10 -sort_by_slack]
    if {[llength $ends] == 0} {
      error "$name: no $check path"
    }
    set end [lindex $ends 0]
    puts $file [join [list $corner $check $name [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]] [format %.3f [get_property $end slack]]] "\t"]
    report_checks -through $net -path_delay $min_max -format full_clock_expanded -fields {slew cap fanout}
  }
}
# the GATE synchronizer's own path through the new gates into gate_seen
set sync [get_cells -quiet {u_core.u_pulse.u_gate_sync.q*}]
set seen [get_cells -quiet {u_core.u_timer.gate_seen*}]
if {[llength $sync] != 1 || [llength $seen] != 1} {
  error "no single GATE synchronizer or gate_seen register"
}
foreach {min_max check} {max setup min hold} {
  set ends [find_timing_paths -from $sync -through [get_nets u_core.gate_active] -to $seen -path_delay $min_max \
    -group_path_count 10 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "no $check path from the GATE synchronizer into gate_seen"
  }
  set end [lindex $ends 0]
  puts $file [join [list $corner $check "GATE synchronizer to gate_seen" [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]] [format %.3f [get_property $end slack]]] "\t"]
}
close $file
