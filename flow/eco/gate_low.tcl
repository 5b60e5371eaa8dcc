# revision 1 on release 1.3's base layers: gate_low and configured in spare flip-flops,
# configured and (GATE xor gate_low) at the GATE input of gate_seen's hold logic, and
# revision bit 0 on its tiehi. pins move between nets, and no cell is added, removed,
# moved or resized. every object is found from register, port and spare names.

set ::eco_changes {}
set ::eco_nets [dict create]
set ::eco_kept_insts {}
set ::eco_kept_nets {}
set ::eco_functions [dict create]

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 130 "$name not found"
  }
  return $inst
}

# registers by the flattened names that synthesis gives, read without the database's
# escapes before brackets
proc eco_registers {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]] && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    utl::error FLW 131 "no register matches $pattern"
  }
  return $found
}

proc eco_register {pattern} {
  set found [eco_registers $pattern]
  if {[llength $found] != 1} {
    utl::error FLW 131 "[llength $found] registers match $pattern, not one"
  }
  return [lindex $found 0]
}

proc eco_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 132 "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# repair buffers and delay cells are looked through, so that every copy of a signal
# has one name
proc eco_root {net} {
  for {set step 0} {$step < 32} {incr step} {
    set driver [eco_driver $net]
    if {$driver eq {} || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  utl::error FLW 133 "[$net getName]: no end to its buffers"
}

proc eco_function {driver} {
  set key "[[[$driver getInst] getMaster] getName]/[[$driver getMTerm] getName]"
  if {![dict exists $::eco_functions $key]} {
    set port [lindex [get_lib_pins */$key] 0]
    if {$port eq {} || [$port function] eq {}} {
      utl::error FLW 134 "$key has no Liberty function"
    }
    dict set ::eco_functions $key [$port function]
  }
  return [dict get $::eco_functions $key]
}

proc eco_evaluate {function values} {
  set expression ""
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|\S} $function] {
    switch -- $token {
      * - & {append expression " && "}
      + - | {append expression " || "}
      ^ {append expression " ^ "}
      ! - ( - ) - 0 - 1 {append expression $token}
      default {
        if {![dict exists $values $token]} {
          utl::error FLW 135 "cannot evaluate $token in $function"
        }
        append expression [dict get $values $token]
      }
    }
  }
  return [expr "($expression) ? 1 : 0"]
}

# value of a net in a register's input cone, with the leaves given by root net name
proc eco_value {net leaves {depth 0}} {
  set root [eco_root $net]
  if {[dict exists $leaves [$root getName]]} {
    return [dict get $leaves [$root getName]]
  }
  set driver [eco_driver $root]
  if {$driver eq {} || [[[$driver getInst] getMaster] isSequential] || $depth > 12} {
    utl::error FLW 136 "[$root getName] is not a leaf of the cone"
  }
  set values [dict create]
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal]} {
      dict set values [[$iterm getMTerm] getName] [eco_value [$iterm getNet] $leaves [expr {$depth + 1}]]
    }
  }
  return [eco_evaluate [eco_function $driver] $values]
}

# root nets of the cone behind a register's D pin, nearest first; the cone stops at
# registers, undriven nets and the stop net
proc eco_cone {register {stop {}} {limit 12}} {
  set order {}
  set leaves {}
  set frontier [list [eco_net $register D]]
  for {set depth 0} {$depth <= $limit && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      set root [eco_root $net]
      if {[lsearch -exact $order $root] >= 0} {
        continue
      }
      lappend order $root
      set driver [eco_driver $root]
      if {[$root getName] eq $stop || $driver eq {} || [[[$driver getInst] getMaster] isSequential]} {
        lappend leaves $root
        continue
      }
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  return [list $order $leaves]
}

# the value of the enable net at which a register holds its own Q, or {} if the
# net is not its load enable
proc eco_hold_value {register enable} {
  set q [eco_root [eco_net $register Q]]
  lassign [eco_cone $register [$enable getName]] order leaves
  set others {}
  foreach leaf $leaves {
    if {$leaf ne $enable && $leaf ne $q} {
      lappend others [$leaf getName]
    }
  }
  if {[lsearch -exact $leaves $q] < 0 || [lsearch -exact $leaves $enable] < 0 || [llength $others] > 8} {
    return {}
  }
  set d [eco_net $register D]
  set found {}
  foreach level {0 1} {
    set holds 1
    set loads 1
    for {set code 0} {$code < (1 << [llength $others])} {incr code} {
      set leaves [dict create [$enable getName] $level]
      for {set bit 0} {$bit < [llength $others]} {incr bit} {
        dict set leaves [lindex $others $bit] [expr {($code >> $bit) & 1}]
      }
      foreach value {0 1} {
        dict set leaves [$q getName] $value
        set next($value) [eco_value $d $leaves]
      }
      if {$next(0) != 0 || $next(1) != 1} {
        set holds 0
      }
      if {$next(0) != $next(1)} {
        set loads 0
      }
    }
    set hold($level) $holds
    set load($level) $loads
  }
  if {$hold(1) && $load(0)} {
    return 1
  }
  if {$hold(0) && $load(1)} {
    return 0
  }
  return {}
}

# the load enable that a group of registers shares, as it exists in the netlist, and
# the level at which they hold
proc eco_load_enable {pattern} {
  set registers [eco_registers $pattern]
  set common {}
  set first 1
  foreach register $registers {
    set names {}
    foreach net [lindex [eco_cone $register {} 3] 0] {
      lappend names [$net getName]
    }
    if {$first} {
      set common $names
      set first 0
    } else {
      set shared {}
      foreach name $common {
        if {[lsearch -exact $names $name] >= 0} {
          lappend shared $name
        }
      }
      set common $shared
    }
  }
  set block [ord::get_db_block]
  foreach name $common {
    set net [$block findNet $name]
    set level {}
    foreach register $registers {
      set level_here [eco_hold_value $register $net]
      if {$level_here eq {} || ($level ne {} && $level_here != $level)} {
        set level {}
        break
      }
      set level $level_here
    }
    if {$level ne {}} {
      utl::info FLW 137 "$pattern: [llength $registers] registers hold while $name is $level"
      return [list $net $level]
    }
  }
  utl::error FLW 138 "$pattern: no shared load enable"
}

# the input pin in a register's cone that a signal enters, through any of its buffers
proc eco_entry_pin {register signal} {
  set found {}
  lassign [eco_cone $register] order leaves
  foreach net $order {
    if {[lsearch -exact $leaves $net] >= 0} {
      continue
    }
    foreach iterm [[[eco_driver $net] getInst] getITerms] {
      if {[$iterm isInputSignal] && [eco_root [$iterm getNet]] eq $signal} {
        lappend found $iterm
      }
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 139 "[$signal getName] enters the cone of [$register getName] at [llength $found] pins, not one"
  }
  return [lindex $found 0]
}

# dont_touch cells and nets refuse the move, so the flag is cleared and set again
# once every pin is on its new net
proc eco_release {object list} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend $list $object
  }
}

proc eco_move {iterm net} {
  set inst [$iterm getInst]
  set pin "[$inst getName]/[[$iterm getMTerm] getName]"
  set old [$iterm getNet]
  eco_release $inst ::eco_kept_insts
  eco_release $net ::eco_kept_nets
  set old_name -
  if {$old ne "NULL"} {
    eco_release $old ::eco_kept_nets
    dict set ::eco_nets [$old getName] 1
    set old_name [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::eco_nets [$net getName] 1
  lappend ::eco_changes [list $pin $old_name [$net getName]]
}

proc eco_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 132 "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc eco_new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 140 "net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

# a hold mux: the register's own Q on the side that its enable selects while idle
proc eco_hold_mux {mux register enable hold_level value next} {
  set q [eco_net $register Q]
  eco_move [eco_pin $mux S] $enable
  eco_move [eco_pin $mux [expr {$hold_level ? "A1" : "A0"}]] $q
  eco_move [eco_pin $mux [expr {$hold_level ? "A0" : "A1"}]] $value
  eco_move [eco_pin $mux X] $next
  eco_move [eco_pin $register D] $next
}

proc eco_gate_low {} {
  set ring u_core.u_spare_ring
  set cfg0 u_core.u_spare_cfg0
  set cfg1 u_core.u_spare_cfg1

  # nets of the base
  set word_gate_low [eco_net [eco_register {u_core.u_ring.ring_word\[18\]*}] Q]
  set gate_level [eco_root [eco_net [eco_register {u_core.u_pulse.u_gate_sync.q*}] Q]]
  set gate_seen [eco_register {u_core.u_timer.gate_seen*}]
  lassign [eco_load_enable {u_core.u_ring.shadow_channel_en\[*}] shadow_load shadow_hold
  lassign [eco_load_enable {u_core.u_ring.channel_en\[*}] core_load core_hold
  set gate_entry [eco_entry_pin $gate_seen $gate_level]
  set tie_hi [eco_net [eco_inst $cfg0.u_tiehi] L_HI]

  # shadow copy on ring_clk
  set shadow [eco_inst $ring.u_dff0]
  eco_hold_mux [eco_inst $ring.u_mux0] $shadow $shadow_load $shadow_hold $word_gate_low \
    [eco_new_net u_core.gate_low_shadow_next]

  # core copy and configured on clk, reset by RST_N alone
  set gate_low [eco_inst $cfg0.u_dff0]
  set configured [eco_inst $cfg0.u_dff1]
  eco_hold_mux [eco_inst $cfg0.u_mux0] $gate_low $core_load $core_hold [eco_net $shadow Q] \
    [eco_new_net u_core.gate_low_next]
  eco_hold_mux [eco_inst $cfg0.u_mux1] $configured $core_load $core_hold $tie_hi \
    [eco_new_net u_core.configured_next]

  # configured and (GATE xor gate_low) into the hold logic
  set differs [eco_new_net u_core.gate_differs]
  set blocked [eco_new_net u_core.gate_blocked]
  set active [eco_new_net u_core.gate_active]
  eco_move [eco_pin [eco_inst $cfg1.u_xor] A] $gate_level
  eco_move [eco_pin [eco_inst $cfg1.u_xor] B] [eco_net $gate_low Q]
  eco_move [eco_pin [eco_inst $cfg1.u_xor] X] $differs
  eco_move [eco_pin [eco_inst $cfg1.u_nand0] A] $differs
  eco_move [eco_pin [eco_inst $cfg1.u_nand0] B] [eco_net $configured Q]
  eco_move [eco_pin [eco_inst $cfg1.u_nand0] Y] $blocked
  eco_move [eco_pin [eco_inst $cfg1.u_inv0] A] $blocked
  eco_move [eco_pin [eco_inst $cfg1.u_inv0] Y] $active
  eco_move $gate_entry $active

  # revision 1. the tielo keeps a net of its own, as in a synthesis of the RTL
  set tiehi [eco_inst u_core.u_ring.u_revision0.u_tiehi]
  set tielo [eco_inst u_core.u_ring.u_revision0.u_tielo]
  set revision [eco_net $tielo L_LO]
  eco_move [eco_pin $tielo L_LO] [eco_new_net u_core.u_ring.u_revision0.tie_lo]
  eco_move [eco_pin $tiehi L_HI] $revision

  foreach inst $::eco_kept_insts {
    $inst setDoNotTouch 1
  }
  foreach net $::eco_kept_nets {
    $net setDoNotTouch 1
  }
  utl::info FLW 141 "[llength $::eco_changes] pins moved on [dict size $::eco_nets] nets, dont_touch set again on\
    [llength $::eco_kept_insts] cells and [llength $::eco_kept_nets] nets"
}

# what moved, and the spares of the three clusters left whole on their own ties
proc eco_report {file} {
  set out [open $file w]
  puts $out "pin moves (pin, old net, new net)"
  foreach change $::eco_changes {
    puts $out [join $change "  "]
  }
  puts $out "\nnets changed ([dict size $::eco_nets])"
  foreach name [lsort [dict keys $::eco_nets]] {
    puts $out $name
  }
  puts $out "\nspares by cluster and kind (used / left)"
  foreach cluster {u_core.u_spare_ring u_core.u_spare_cfg0 u_core.u_spare_cfg1} {
    set block [ord::get_db_block]
    set ties {}
    foreach tie {u_tiehi u_tielo} {
      set inst [$block findInst $cluster.$tie]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend ties [$iterm getNet]
        }
      }
    }
    set kinds [dict create]
    foreach inst [$block getInsts] {
      if {![string match $cluster.u_* [$inst getName]] || [regexp {tie(hi|lo)$} [[$inst getMaster] getName]]} {
        continue
      }
      set used 0
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $pin ni {CLK RESET_B SCD SCE} && [lsearch -exact $ties [$iterm getNet]] < 0} {
          set used 1
        }
      }
      set kind [[$inst getMaster] getName]
      dict lappend kinds $kind [expr {$used ? "used" : "left"}]
      if {$used} {
        puts $out "used $cluster [string range [$inst getName] [string length $cluster.] end] $kind"
      }
    }
    foreach kind [lsort [dict keys $kinds]] {
      set states [dict get $kinds $kind]
      puts $out [format "%-22s %-16s used %d left %d" $cluster $kind \
        [llength [lsearch -all -exact $states used]] [llength [lsearch -all -exact $states left]]]
    }
  }
  close $out
}
