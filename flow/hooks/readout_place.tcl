set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# divided clock: the divider's buffer drives its output registers and the rd_clk pad
set divider_buffer [$block findInst u_core.u_readout.u_rd_div_buf]
set pad [$block findInst u_pad_rd_clk]
if {$divider_buffer eq "NULL" || $pad eq "NULL"} {
  utl::error FLW 60 "u_core.u_readout.u_rd_div_buf or u_pad_rd_clk not found"
}
if {[[$pad findITerm c2p] getNet] ne [[$divider_buffer findITerm X] getNet]} {
  utl::error FLW 61 "rd_clk is not driven from u_rd_div_buf"
}

# rd_* are timed against rd_clk at its pin, and their registers add an inverter, a
# test clock mux and clock-to-output that the forwarded branch lacks, while the 10 pF pads differ
# by 5 % of 4 ns either way. delay cells ahead of the rd_clk pad move the sampling
# edge later, so setup gains what hold loses, and hold has about 6 ns to give.
lassign $::env(READOUT_REGION) x1 y1 x2 y2
set location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
set delays {}
foreach cell $::env(RD_CLK_DELAY_CELLS) {
  insert_buffer -buffer_cell $cell -load_pins [get_pins u_pad_rd_clk/c2p] -location $location \
    -buffer_name u_rd_clk_delay -net_name rd_clk_delay
  lappend delays [net_driver [[$pad findITerm c2p] getNet]]
}

# supplies first, since global_connect passes over dont_touch cells
global_connect

# kept out of repair and buffer removal
foreach inst $delays {
  $inst setDoNotTouch 1
  [[$inst findITerm X] getNet] setDoNotTouch 1
}
utl::info FLW 64 "rd_clk delayed by [lmap inst $delays {[$inst getMaster] getName}]"
