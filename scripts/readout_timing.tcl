# clock-to-pad delays of the readout pins at one corner, for scripts/readout_timing.py
# make views (READOUT_TSV is the output)
source [file join [file dirname [info script]] view_corner.tcl]

# worst readout paths for the log
report_checks -path_delay min_max -to [get_ports {rd_data[*] rd_valid rd_frame}] -format full_clock_expanded

# every edge of rd_div and rd_clk follows a rising edge of clk at the same time, so
# an arrival less the time of the edge that launched it counts from that clk edge
set period [sta::Clock_period [sta::find_clock clk]]
set file [open $::env(READOUT_TSV) w]
puts $file "corner\tpin\ttransition\tclock\tedge\tmin_ns\tmax_ns"
foreach port [get_ports {rd_clk rd_data[*] rd_valid rd_frame}] {
  set name [get_full_name $port]
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach transition {rise fall} {
    set delays {}
    set launch {}
    foreach min_max {min max} {
      set path [sta::vertex_worst_arrival_path_rf $vertex $transition $min_max]
      if {$path eq "NULL"} {
        error "$name: no $min_max arrival for $transition"
      }
      # the path's tag names its clock and edge, for example "^max rd_div v clk_src"
      if {![regexp {[v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock edge]} {
        error "$name: no clock edge in the tag [$path tag]"
      }
      set waveform [sta::Clock_waveform [sta::find_clock $clock]]
      set edge_time [lindex $waveform [expr {$edge eq "^" ? 0 : 1}]]
      set cycles [expr {$edge_time / $period}]
      if {abs($cycles - round($cycles)) > 1e-3} {
        error "$name: edge $clock $edge at [sta::format_time $edge_time 3] ns is not on a clk edge"
      }
      lappend launch "$clock [expr {$edge eq "^" ? "rise" : "fall"}]"
      lappend delays [format %.3f [expr {([$path arrival] - $edge_time) * 1e9}]]
    }
    if {[lindex $launch 0] ne [lindex $launch 1]} {
      error "$name: $transition launched by [lindex $launch 0] at min and [lindex $launch 1] at max"
    }
    puts $file [join [list $corner $name $transition {*}[lindex $launch 0] {*}$delays] "\t"]
  }
}
close $file
