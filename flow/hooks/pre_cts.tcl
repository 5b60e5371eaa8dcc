source [file join [file dirname [info script]] cts_readout.tcl]

# clock gates beside their registers. placement leaves a gate near its enable
# logic, up to a bank's width from the registers, and the tree builder starts the gated
# tree at the registers, so the gate drove a long net: at global route the gated
# branch reached lane 4's e4_sum 1.25 ns after the bank's read data registers on the
# free clock, and hold repair then put five delay cells into the lane adder (run 39).
# a lane's registers also lie along its bank's whole pin edge, 600 to 780 um, and the
# subtree below one gate took 1.5 ns there, 0.7 to 1.0 ns more than the free tree
# that clocks the bank's read data registers, which feed the lane adder every cycle
# (run 52). a lane gate is therefore copied, each copy on the same clock, enable and
# test enable nets, and its registers are halved along their longer side until no
# group spans more than 250 um, about a tap line gate's span (up to 200 um). a few of
# a lane's registers sit across a bank row from the rest, and median halves that
# straddled the row put the copy inside the bank, legalized to one side, with a
# 330 um net to the subtree on the other: lane 2's accumulator was clocked 0.55 ns
# late there, and lane 0's multiplier launched 0.73 ns after its capture (run 59
# after the tree). a group therefore splits first at a gap of 100 um or more. the
# other gates' registers exchange no data with the free tree in every cycle and
# keep one gate.
set gate_span [ord::microns_to_dbu 250]

# halves along the longer side until no group spans more than span. where the
# registers fall apart (a gap of 100 um or more, such as a bank row between two
# channels), the cut goes into the widest gap and each side may hold as few as 2
# registers; otherwise it goes at the median, and a half keeps at least 16, since
# each copy costs about the clock power of three flip-flops
proc gate_groups {sinks span} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $sinks]
  if {max($width, $height) <= $span || $count < 4} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sinks [lsort -integer -index $axis $sinks]
  set cut -1
  set widest 0
  for {set i 2} {$i <= $count - 2} {incr i} {
    set gap [expr {[lindex $sinks $i $axis] - [lindex $sinks [expr {$i - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  if {$widest < [ord::microns_to_dbu 100]} {
    if {$count < 32} {
      return [list $sinks]
    }
    set cut [expr {$count / 2}]
  }
  return [concat [gate_groups [lrange $sinks 0 [expr {$cut - 1}]] $span] \
    [gate_groups [lrange $sinks $cut end] $span]]
}
set block [ord::get_db_block]
set moved 0
set copies 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $x $y $iterm]
    }
  }
  if {[llength $sinks] == 0} {
    utl::error FLW 71 "clock gate [$inst getName] drives no register"
  }
  set groups [list $sinks]
  if {[string match {u_core.g_lane*.u_lane.u_gate.u_icg} [string map {\\ {}} [$inst getName]]]} {
    set groups [gate_groups $sinks $gate_span]
  }
  set slices [llength $groups]
  for {set slice 0} {$slice < $slices} {incr slice} {
    set members [lindex $groups $slice]
    if {$slice == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$slice"]
      foreach pin {CLK GATE SCE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set slice_net [odb::dbNet_create $block "[$net getName]_$slice"]
      $slice_net setSigType CLOCK
      [$gate findITerm GCLK] connect $slice_net
      foreach member $members {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $slice_net
      }
      incr copies
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members]))}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr moved
  }
}
global_connect
detailed_placement
utl::info FLW 72 "$moved clock gates at the middle of their registers, $copies of them copies of lane gates"
