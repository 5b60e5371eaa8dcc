# slew, capacitance, setup and hold repair on the routed chip, in the router's own
# session (ROUTE_ECO = 1). the global router follows the repair incrementally, so
# that each net whose pins change or move gets new guides before the router takes
# it again; without that the router stops on a buffered net whose old guides miss
# its new pins (DRT-0206, first use in run 12).
if {![env_var_equals ROUTE_ECO 1]} {
  return
}
set sram_hold_script [file normalize [file join [file dirname [info script]] .. .. scripts sram_input_hold.tcl]]

# extract_parasitics rewrites the router's patch wires into shapes that the router
# then refuses (DRT-1010), so the routed database is extracted in a session of its
# own and only the SPEF comes back. sign-off reads the same extraction with its
# capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one (the
# C_UNIT of its SPEF files), so each corner here reads a copy scaled alike.
# changed nets are estimated from placement.
proc eco_extract {name} {
  set stem $::env(RESULTS_DIR)/5_2_route_$name
  write_db $stem.odb
  set script [open $stem.tcl w]
  puts $script "read_db $stem.odb"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $script "write_spef $stem.spef"
  close $script
  exec [info nameofexecutable] -no_init -no_splash -exit $stem.tcl >@ stdout 2>@ stderr
  file delete $stem.odb $stem.tcl
  set file [open $stem.spef]
  set text [read $file]
  close $file
  if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
    utl::error FLW 86 "$stem.spef: no capacitance unit of 1 PF to scale"
  }
  estimate_parasitics -placement
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set file [open ${stem}_$corner.spef w]
    puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $file
    read_spef -corner $corner ${stem}_$corner.spef
  }
  file delete $stem.spef
  utl::info FLW 81 [format "%s: setup %s ns, hold %s ns, %d slew and %d capacitance violators" $name \
    [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::worst_slack_cmd min] 3] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
# repair_design judges a net by its placement estimate, so a routed net whose
# detour breaks a limit can stay (after run 12's repair: one SRAM input over its
# slew limit, three outputs over their capacitance limit). each such pin is taken
# from the timer's own report: a standard cell that drives it is sized up, and an
# SRAM output or a cell with no larger size gets a buffer beside it (in run 19
# three o21ai_1 drivers of SRAM data inputs stayed over their slew limit). pad
# pins face the board and are left alone.
proc eco_limit_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name] && [llength [get_pins -quiet $name]] == 1} {
      set inst [[sta::sta_to_db_inst [[get_pins $name] instance]] getMaster]
      if {![$inst isPad]} {
        lappend pins $name
      }
    }
  }
  return [lsort -unique $pins]
}

proc eco_next_size {master} {
  if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> family drive]} {
    return {}
  }
  foreach larger {2 4 8 16} {
    if {$larger > $drive && [llength [get_lib_cells -quiet */${family}_$larger]] > 0} {
      return ${family}_$larger
    }
  }
  return {}
}

set ::eco_buffers 0
proc eco_limits {} {
  # the timer keeps the extracted load of a buffered net until the next extraction,
  # so a buffered driver and its new buffer are not taken again in this call
  set buffered_drivers [dict create]
  for {set round 0} {$round < 3} {incr round} {
    set pins [eco_limit_pins]
    if {[llength $pins] == 0} {
      return
    }
    foreach name $pins {
      set net [get_nets -of_objects [get_pins $name]]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        utl::warn FLW 88 "$name: no single driving pin"
        continue
      }
      set cell [get_cells -of_objects $driver]
      set cell_name [get_full_name $cell]
      if {[dict exists $buffered_drivers $cell_name]} {
        continue
      }
      set master [[sta::sta_to_db_inst $cell] getMaster]
      set db_net [[sta::sta_to_db_pin $driver] getNet]
      if {[$master isPad] || [$db_net getSigType] eq "CLOCK"} {
        utl::warn FLW 88 "$name: driven by $cell_name ([$master getName]) on a pad or clock net, left alone"
        continue
      }
      set size [expr {[$master isBlock] ? {} : [eco_next_size $master]}]
      if {$size eq {}} {
        # insert_buffer stops here on the estimator's state (EST-0104), so the
        # buffer is made in the database; detailed placement puts it beside the pin
        set block [ord::get_db_block]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] eco_limit_$::eco_buffers]
        set buffered [odb::dbNet_create $block eco_limit_net_$::eco_buffers]
        incr ::eco_buffers
        foreach load [$db_net getITerms] {
          if {[$load isInputSignal]} {
            $load disconnect
            $load connect $buffered
          }
        }
        [$buffer findITerm A] connect $db_net
        [$buffer findITerm X] connect $buffered
        lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
        $buffer setLocation $x [expr {$y - [ord::microns_to_dbu 5]}]
        $buffer setPlacementStatus PLACED
        dict set buffered_drivers $cell_name 1
        dict set buffered_drivers [$buffer getName] 1
        utl::info FLW 87 "$name: a buffer at the output of $cell_name"
        continue
      }
      replace_cell $cell_name [lindex [get_lib_cells */$size] 0]
      utl::info FLW 87 "$name: $cell_name sized from [$master getName] to $size"
    }
  }
}

# one round: repair in the global router's incremental mode, then detailed
# placement of the new and resized cells, and the router on their nets. the
# first round runs the resizer's repairs; a later round takes what the extraction
# of the rerouted chip still shows (after run 13's round, one SRAM input on a
# rerouted net was over its slew limit at sign-off).
proc eco_round {round} {
  set block [ord::get_db_block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # the same layers and adjustments as the global route step
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental

  # buffer removal is left out: it merges the global routes of two nets, and on
  # routes read back from the guides it stops with GRT-0703. a failed repair
  # leaves its finished changes for the router.
  if {[catch {
    if {$round == 0} {
      repair_design -verbose -slew_margin $::env(ROUTE_ECO_SLEW_MARGIN) -cap_margin $::env(ROUTE_ECO_CAP_MARGIN)
    }
    if {$round == 0 || [sta::worst_slack_cmd max] < 0} {
      repair_timing -setup -setup_margin $::env(ROUTE_ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
    }
    if {$round == 0 || [sta::worst_slack_cmd min] < 0} {
      repair_timing -hold -hold_margin $::env(ROUTE_ECO_HOLD_MARGIN) -verbose
      # the repair takes a hold buffer out again when its driver's slew rises by over
      # 20 %, and that slew is compared between the extraction and the placement
      # estimate of the shortened net. the net then stays on its estimate, which read
      # 0.06 ns more hold than the extraction at SRAM write data (run 60), and a pass
      # that keeps no buffer ends the repair. a second call compares estimate with
      # estimate and keeps those buffers.
      repair_timing -hold -hold_margin $::env(ROUTE_ECO_HOLD_MARGIN) -verbose
    }
    eco_limits
  } message]} {
    utl::warn FLW 84 "repair after routing stopped: $message"
  }

  # only added and resized cells move
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 82 "round $round: [llength $changed] cells added or resized after routing"

  # the wires of every net on a changed cell are routed again
  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 85 "round $round: [dict size $nets] nets routed again"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_eco_$round.rpt

  if {[llength $changed] == 0} {
    return 0
  }
  detailed_route {*}$::all_args
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route {*}$::all_args
    incr rounds
  }
  return 1
}

# rounds go on while the extraction shows a miss that a round can take: negative
# slack, or a limit broken at a pin other than a pad's
eco_extract eco_before
set extraction eco_before
for {set round 0} {$round < $::env(ROUTE_ECO_ROUNDS)} {incr round} {
  if {$round > 0 && [llength [eco_limit_pins]] == 0 &&
      [sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0} {
    break
  }
  # a later round that stops leaves the chip as the round before routed it, unless
  # it stopped after taking wires off; sign-off's routing check then shows the nets
  if {[catch {eco_round $round} routed]} {
    utl::warn FLW 89 "round $round of the repair after routing stopped: $routed"
    if {$round == 0} {
      error $routed
    }
    break
  }
  if {!$routed} {
    break
  }
  eco_extract eco_after_$round
  set extraction eco_after_$round
}

# sram inputs on the last extraction, in the functional sign-off constraints
set stem $::env(RESULTS_DIR)/5_2_route_sram_hold
write_db $stem.odb
set ::env(SRAM_HOLD_ODB) $stem.odb
set ::env(SRAM_HOLD_SPEF) $::env(RESULTS_DIR)/5_2_route_$extraction
set ::env(SRAM_HOLD_SDC) [file join [file dirname $::env(FLOW_SDC_FILE)] func.sdc]
set ::env(SRAM_HOLD_REPORT) $::env(REPORTS_DIR)/sram_input_hold.txt
exec [info nameofexecutable] -no_init -no_splash -exit $sram_hold_script >@ stdout 2>@ stderr
file delete $stem.odb
