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
# each corner alone needs 0.4 ns at most. their data and reset come from the clk
# edge that also makes the falling rd_div edge, so delay cells go in by hand: three
# on each data pin and one on each reset pin. two were enough on release 1.0's die;
# on release 1.1's the rd_div tree reaches these registers 0.74 ns after the clk
# leaf of stage_data at the fast corner, and with two cells (0.49 ns there) sign-off
# read -0.055 ns on stage_data[6] to rd_data[6] (run 47). a third cell adds 0.25 ns
# at the fast corner and about 0.6 ns at the slow one, against 6.1 ns of setup slack.
set_false_path -hold -to [all_registers -clock rd_div]
foreach register [get_cells [all_registers -clock rd_div]] {
  set location [lmap value [[sta::sta_to_db_inst $register] getLocation] {ord::dbu_to_microns $value}]
  foreach {pin count} {D 3 RESET_B 1} {
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -location $location \
        -load_pins [get_pins -of_objects $register -filter "lib_pin_name == $pin"] \
        -buffer_name u_rd_hold_delay -net_name rd_hold_delay
    }
  }
}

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
check_placement -verbose
