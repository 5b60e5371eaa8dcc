# the SRAM abstracts carry no antenna values, so neither the router nor its checker
# sees a long net into or out of an SRAM break the rule. a diode goes beside every
# SRAM input and beside every gate that an SRAM output drives.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

proc add_diode {block master net x y} {
  set name "u_sram_diode_[incr ::sram_diodes]"
  set diode [odb::dbInst_create $block $master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

set ::sram_diodes 0
set diode_height [$diode_master getHeight]
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }

  # sram pins lie on one long edge, which mirroring may turn to the top
  set sram_box [$sram getBBox]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      # a tie cell beside the pin already gives its net a diffusion
      set driven_by_tie 0
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] && [string match "sg13g2_tie*" [[[$pin getInst] getMaster] getName]]} {
          set driven_by_tie 1
        }
      }
      if {$driven_by_tie} {
        continue
      }
      set pin_box [$iterm getBBox]
      if {[$pin_box yMin] - [$sram_box yMin] < [$sram_box yMax] - [$pin_box yMax]} {
        set y [expr {[$sram_box yMin] - 2 * $diode_height}]
      } else {
        set y [expr {[$sram_box yMax] + $diode_height}]
      }
      add_diode $block $diode_master $net [$pin_box xMin] $y
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
          set sink_box [[$sink getInst] getBBox]
          add_diode $block $diode_master $net [$sink_box xMax] [$sink_box yMin]
        }
      }
    }
  }
}
utl::info FLW 70 "$::sram_diodes antenna diodes at SRAM pins"

global_connect
detailed_placement
check_placement -verbose
