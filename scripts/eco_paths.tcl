# the paths through the nets that release 1.4's change made, at one corner
# make eco-paths (ECO_PATHS is the output, ECO_NETS the nets)
source [file join [file dirname [info script]] view_corner.tcl]

set file [open $::env(ECO_PATHS) w]
puts $file "corner\tcheck\tthrough\tstartpoint\tendpoint\tslack_ns"
foreach name $::env(ECO_NETS) {
  set net [get_nets $name]
  if {[llength $net] != 1} {
    error "no net $name"
  }
  foreach {min_max check} {max setup min hold} {
    set ends [find_timing_paths -through $net -path_delay $min_max -group_path_count 1]
    if {[llength $ends] != 1} {
      error "$name: no $check path"
    }
    set end [lindex $ends 0]
    puts $file [join [list $corner $check $name [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]] [format %.3f [get_property $end slack]]] "\t"]
    report_checks -through $net -path_delay $min_max -format full_clock_expanded -fields {slew cap fanout}
  }
}
close $file
