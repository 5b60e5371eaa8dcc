# constraints again, now that the tree is built
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# rst_n reaches every register but the reset synchronizers only through their test mode
# bypass, which runs at the 50 ns shift rate, so those paths get the tester budget of
# scan_en. at the functional 7 ns bound they had 0.1 ns of recovery left on the net from
# the pad, so hold repair undid every delay cell that the removal check of the
# synchronizers needed there (-1.26 ns after the tree in run 21).
set synchronizers [get_cells -quiet {u_core.u_reset_*.stage*}]
if {[llength $synchronizers] == 0} {
  utl::error FLW 68 "no reset synchronizer flip-flops to keep the functional rst_n bound"
}
set_max_delay [expr {50.0 - 0.4 * 50.0}] -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 7.0 -ignore_clock_latency -from [get_ports rst_n] -to $synchronizers

# rd_* are judged against rd_clk at its pad with one corner loaded. with both corners
# in this session the divided clocks mix their latencies and read -3 ns either way,
# so repair would chase misses that do not exist. the delay cells ahead of the pad
# balance these paths instead, and the false path stays in the flow's database only.
set_false_path -to [get_ports {rd_data[*] rd_valid rd_frame}]

# the same mixing puts the slow corner's latency up to the divider into the fast
# corner's rd_div edge, so hold into the output registers reads 2.6 ns short while
# each corner alone needs 0.4 ns at most. their data, scan input and reset come from the clk
# edge that also makes the falling rd_div edge. the flow's repair leaves the rd_div
# checks alone, and delay cells sized in sessions of one corner go in after it (below).
# the same registers on clk through their test clock muxes keep their hold repair.
set_false_path -hold -to [get_clocks rd_div]

# where a gated subtree's registers lie close together, the tree builder puts no
# buffer on its upper levels, and the root buffer of each tap line gate drove 16
# leaf buffers against the fanout limit of 8 (run 51's sign-off). such a net's loads
# are shared, in order along x, among buffers that drive 8 each.
set fanout_buffers 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set pins [lmap load $group {sta::find_pin [lindex $load 2]}]
    set location [list [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]] \
      [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]]]
    insert_buffer -buffer_cell sg13g2_buf_16 -location $location -load_pins $pins \
      -buffer_name u_clock_fanout -net_name clock_fanout
    incr fanout_buffers
  }
  utl::info FLW 102 "[$net getName]: [llength $loads] loads shared among buffers of 8"
}
utl::info FLW 103 "$fanout_buffers buffers for clock nets over the fanout limit"

# the tree builder places its buffers without regard to the SRAMs, and where the lane
# channels are full, legalization moves a buffer to a free row on the far side of a
# bank row from its sinks. the wire then goes round the bank, and in run 47 16
# register clock pins had a routed slew of 153 to 242 ps at the typical corner against
# the 150 ps limit: lane 3's rd_data[11], 400 um across B3 and B7 from
# clkbuf_7_89_0, and registers of lanes 1, 2, 4 and 6 across their bank rows from
# their leaf buffers. a sink is cut off from its driver when a macro lies between them
# and spans the whole of their box across the line between them. the cut-off
# registers of a net get one buffer at their middle, so that the long wire ends at a
# buffer input and the registers are driven from beside them. upper levels of the
# tree are left alone: a repeater on each level that crosses a bank row put up to five
# in series ahead of lane 6's registers (1.2 ns) and took setup at global route from
# -0.49 to -0.91 ns in a trial from run 47's placement.
proc cts_blocking_macros {macros x0 y0 x1 y1} {
  set blocking {}
  foreach macro $macros {
    lassign $macro name mx0 my0 mx1 my1
    set xl [expr {min($x0, $x1)}]
    set xh [expr {max($x0, $x1)}]
    set yl [expr {min($y0, $y1)}]
    set yh [expr {max($y0, $y1)}]
    if {($mx0 <= $xl && $mx1 >= $xh && $my0 > $yl && $my1 < $yh) ||
        ($my0 <= $yl && $my1 >= $yh && $mx0 > $xl && $mx1 < $xh)} {
      lappend blocking $name
    }
  }
  return [lsort $blocking]
}

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set repeaters 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq {}} {
    continue
  }
  lassign [[$driver getInst] getLocation] dx dy
  # cut-off register clock pins, grouped by the macros that block them
  set groups [dict create]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || !([string match sg13g2_*df* [$master getName]] || [$master isBlock])} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set blocking [cts_blocking_macros $macros $dx $dy $x $y]
    if {[llength $blocking] > 0} {
      dict lappend groups $blocking $iterm
    }
  }
  dict for {blocking iterms} $groups {
    set xs {}
    set ys {}
    set pins {}
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        utl::error FLW 76 "$name: no such pin in the timer"
      }
      lappend pins $pin
    }
    set location [list [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
      [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
    insert_buffer -buffer_cell sg13g2_buf_16 -location $location -load_pins $pins \
      -buffer_name u_clock_repeater -net_name clock_repeater
    utl::info FLW 74 "[$net getName]: [llength $iterms] registers past $blocking given a buffer at $location"
    incr repeaters
  }
}
utl::info FLW 75 "$repeaters buffers for registers cut off from their clock driver by a macro"

# the tree builder leaves a few flip-flops on trunk nets that span the channel
# under the notch. in run 11 three of them, on nets of 1,100 and 1,270 um, had a
# routed clock slew of 315 ps against the 150 ps limit, while leaf nets up to
# 860 um stayed within it. each flip-flop on a clock net longer than 900 um gets a
# buffer of its own beside it; the buffer also stands for the leaf level that such
# a flip-flop skips, so its latency comes nearer its neighbours'.
set block [ord::get_db_block]
set longest [ord::microns_to_dbu 900]
set isolated 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] < 2} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span <= $longest} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_*df* [[$inst getMaster] getName]]} {
      continue
    }
    set location [lmap value [$inst getLocation] {ord::dbu_to_microns $value}]
    insert_buffer -buffer_cell sg13g2_buf_4 -location $location \
      -load_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == [[$iterm getMTerm] getName]"] \
      -buffer_name u_clock_sink_buffer -net_name clock_sink
    incr isolated
  }
}
utl::info FLW 67 "$isolated flip-flops on clock nets over 900 um given a buffer of their own"

# repair on the tree
estimate_parasitics -placement
repair_timing_helper

detailed_placement

# readout output stage hold. each round writes the database and times the data, scan
# and reset pins of the rd_div registers in a child session for each corner of the func
# mode, and delay cells go in until every pin keeps the margin below. the scan input
# of the chain's first output register comes from a clk flop and is timed in func too.
# in shift these registers run on clk and the flow's own repair covers them. routing and
# extraction move these latencies after this step, and the route step's repair does
# not see these pins because of the false path above.
proc rd_hold_measure {script corners pins} {
  set stem $::env(RESULTS_DIR)/4_rd_hold
  write_db $stem.odb
  set ::env(RD_HOLD_ODB) $stem.odb
  set ::env(RD_HOLD_TABLE) $stem.tsv
  set slacks [dict create]
  foreach mode $::rd_hold_modes {
    foreach corner $corners {
      set ::env(RD_HOLD_CORNER) $corner
      set ::env(RD_HOLD_SDC) [file join [file dirname $::env(FLOW_SDC_FILE)] $mode.sdc]
      file delete $stem.tsv
      exec [info nameofexecutable] -no_init -no_splash -exit $script >@ stdout 2>@ stderr
      set file [open $stem.tsv]
      foreach line [split [string trim [read $file]] "\n"] {
        lassign [split $line "\t"] name line_corner hold setup delay
        if {[dict exists $pins $name] && $line_corner eq $corner} {
          dict set slacks $name $mode $corner [list $hold $setup $delay]
        } else {
          utl::error FLW 80 "$stem.tsv: unexpected line '$line' for $mode at $corner"
        }
      }
      close $file
      foreach name [dict keys $pins] {
        if {![dict exists $slacks $name $mode $corner]} {
          utl::error FLW 80 "$name: not timed for $mode at $corner"
        }
      }
    }
  }
  file delete $stem.odb $stem.tsv
  return $slacks
}

# worst of the modes at each corner
proc rd_hold_worst {slacks name corner} {
  lassign {1e9 1e9 1e9 {}} hold setup delay worst_mode
  foreach mode $::rd_hold_modes {
    lassign [dict get $slacks $name $mode $corner] mode_hold mode_setup mode_delay
    if {$mode_hold < $hold} {
      set hold $mode_hold
      set worst_mode $mode
    }
    set setup [expr {min($setup, $mode_setup)}]
    set delay [expr {min($delay, $mode_delay)}]
  }
  return [list $hold $setup $delay $worst_mode]
}

set rd_hold_script [file join [file dirname [info script]] rd_hold_measure.tcl]
# from the tree to sign-off these slacks moved by up to 0.11 ns at the typical corner
# (runs 47 to 49), and the estimate after global route reads about 0.2 ns less on
# some data pins at the fast corner
set rd_hold_margin 0.2
set ::rd_hold_modes {func}
set rd_hold_corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set rd_hold_pins [dict create]
foreach register [all_registers -clock rd_div] {
  foreach name {D SCD RESET_B} {
    set pin [get_pins -of_objects $register -filter "lib_pin_name == $name"]
    dict set rd_hold_pins [get_full_name $pin] $pin
  }
}
if {[dict size $rd_hold_pins] != 30} {
  utl::error FLW 80 "[dict size $rd_hold_pins] data, scan and reset pins on rd_div, 30 expected"
}

set rd_hold_before [rd_hold_measure $rd_hold_script $rd_hold_corners $rd_hold_pins]
set rd_hold_slacks $rd_hold_before
set rd_hold_added [dict create]
for {set round 1} {$round <= 2} {incr round} {
  # cells for the worst corner, each worth its measured delay there
  set inserted 0
  dict for {name pin} $rd_hold_pins {
    set count 0
    foreach corner $rd_hold_corners {
      lassign [rd_hold_worst $rd_hold_slacks $name $corner] hold setup delay
      if {$delay < 0.05} {
        utl::error FLW 83 "$name: a delay cell adds only [format %.3f $delay] ns at $corner"
      }
      if {$hold < $rd_hold_margin} {
        set count [expr {max($count, int(ceil(($rd_hold_margin - $hold) / $delay)))}]
      }
    }
    set location [lmap value [[sta::sta_to_db_inst [$pin instance]] getLocation] {ord::dbu_to_microns $value}]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -location $location -load_pins $pin \
        -buffer_name u_rd_hold_delay -net_name rd_hold_delay
    }
    dict incr rd_hold_added $name $count
    if {$round > 1 && $count > 0} {
      utl::info FLW 78 "readout hold round $round: $count more on $name"
    }
    incr inserted $count
  }
  if {$inserted == 0} {
    break
  }
  utl::info FLW 78 "readout hold round $round: $inserted delay cells"
  detailed_placement
  set rd_hold_slacks [rd_hold_measure $rd_hold_script $rd_hold_corners $rd_hold_pins]
}

set report [open $::env(REPORTS_DIR)/rd_hold_repair.txt w]
set header [format "%-42s %-16s %5s %11s %5s %10s %10s" pin corner mode hold_before cells hold_after setup_after]
puts $report $header
utl::info FLW 77 $header
set short 0
set tight 0
dict for {name pin} $rd_hold_pins {
  foreach corner $rd_hold_corners {
    lassign [rd_hold_worst $rd_hold_before $name $corner] before
    lassign [rd_hold_worst $rd_hold_slacks $name $corner] hold setup delay mode
    set row [format "%-42s %-16s %5s %11.3f %5d %10.3f %10.3f" $name $corner $mode $before \
      [dict get $rd_hold_added $name] $hold $setup]
    puts $report $row
    utl::info FLW 77 $row
    if {$hold < $rd_hold_margin} {
      incr short
    }
    # the cells take setup slack, and 1.0 ns leaves room for what routing moves
    if {$setup < 1.0} {
      incr tight
    }
  }
}
close $report
if {$short > 0} {
  utl::error FLW 79 "$short readout hold slacks under $rd_hold_margin ns after two rounds of delay cells"
}
if {$tight > 0} {
  utl::error FLW 79 "$tight readout setup slacks under 1.0 ns after the delay cells"
}
check_placement -verbose
