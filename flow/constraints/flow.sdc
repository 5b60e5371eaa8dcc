# core clock
set clk_period 7.352
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# sram clock pins
# the estimates before routing read hold at the SRAM inputs up to 0.10 ns better than the
# extraction after it (run 60), enough to use up the repair margin at two write data pins.
# the SRAM clock pins get 0.10 ns more hold uncertainty than clk, so that every repair keeps
# that gap. an uncertainty on a pin replaces the clock's, so its setup value is repeated.
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
  -filter "lib_pin_name =~ ?_CLK"]
set_clock_uncertainty -setup 0.22 $sram_clock_pins
set_clock_uncertainty -hold 0.15 $sram_clock_pins

# board and variation
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan and test pins
# test_mode and scan_en stay free here, unlike in the sign-off modes, so that repair also
# sees the shift paths and the ring registers that run on clk through the test clock mux
set io_budget [expr {0.4 * $clk_period}]
set test_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay -clock clk -min 0.0 $test_inputs
set_input_delay -clock clk -max $io_budget $test_inputs
set_output_delay -clock clk -min 0.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk -max $io_budget [get_ports {scan_out[*]}]

# test_mode is held by case analysis in both sign-off modes and never changes
# under a running clock, so buffers that would only fix its hold are not wanted
set_false_path -hold -from [get_ports test_mode]

# scan_en changes between shift and capture at the 50 ns tester rate, and the
# tester budget of 40 % leaves it 30 ns to reach the scan and clock gate enables.
# Timed at 136 MHz, repair would buffer the whole enable tree for nothing. Its
# hold check stays, since the tester may change it right after a clock edge.
set_max_delay [expr {50.0 - 0.4 * 50.0}] -from [get_ports scan_en]

# scan_out is used only in shift, where the clock is 50 ns. At 136 MHz the 10 pF pad
# alone takes most of the cycle, so only its hold is repaired here.
set_false_path -setup -to [get_ports {scan_out[*]}]

# pulse and gate inputs have no clock and enter through two-flop synchronizers. The zero
# input delay only keeps check_setup from listing the first stages as unconstrained,
# since the bound below replaces their setup check and the hold check is cut.
set_input_delay -clock clk 0.0 [get_ports {pulse[*] gate}]
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {pulse[*] gate}]
set_false_path -hold -from [get_ports {pulse[*] gate}]

# rst_n is asynchronous in function and a tester input of clk in shift, where it reaches
# every register through the synchronizer bypass. It is timed against clk for removal,
# and its recovery paths keep the functional bound until the clock tree is built, when
# the paths through the bypass get the tester budget (flow/hooks/cts_repair.tcl).
set_input_delay -clock clk -min 0.0 [get_ports rst_n]
set_input_delay -clock clk -max 0.0 [get_ports rst_n]
set_max_delay 7.0 -ignore_clock_latency -from [get_ports rst_n]

# ring clock
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.22 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# ring pins
# the inputs are timed against clk, as in shift, so that their hold at the ring registers
# is repaired. Their board budget against ring_clk leaves over 50 ns and is left to sign-off.
set_input_delay -clock clk -min 0.0 [get_ports {ring_din ring_load}]
set_input_delay -clock clk -max $io_budget [get_ports {ring_din ring_load}]

# clk captures the ring inputs only in shift, where the tester clock is 50 ns and its 40 %
# budget leaves 30 ns. timed at 136 MHz, the four delay cells that hold repair adds for
# shift broke a setup check that no sign-off mode makes (-0.464 ns after routing, run 17).
set_max_delay [expr {50.0 - 0.4 * 50.0 + $io_budget}] -from [get_ports {ring_din ring_load}] -to [get_clocks clk]
set_output_delay -clock ring_clk -min -2.0 [get_ports ring_dout]
set_output_delay -clock ring_clk -max 88.0 [get_ports ring_dout]

# ring_clk is asynchronous to clk, and every path between them ends at a toggle synchronizer
# or at a register that such a toggle enables, so the paths are bounded but not hold-checked
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# the crossing bound above must not hold the ring inputs, which are timed against clk
# only for their hold in shift. their board budget against ring_clk leaves over 50 ns
# and is judged at sign-off. with the bound, hold repair could not add their delay.
set_false_path -setup -from [get_ports {ring_din ring_load}] -to [get_clocks ring_clk]

# clk reaches ring_dout only through the test clock mux, where the pin is a tester
# output at the shift rate, so the board budget against ring_clk does not apply to it
set_false_path -from [get_clocks clk] -to [get_ports ring_dout]

# readout clocks
# rd_div is created on the buffer after the divide-by-2 register, since the tree builder
# crashes on a generated clock at a register output
set divider [get_pins u_core.u_readout.u_rd_div_buf/X]
create_generated_clock -name rd_div -source [get_ports clk] -divide_by 2 $divider
# rd_clk is the forwarded copy of rd_div at its pad, which the receiver samples on
create_generated_clock -name rd_clk -source $divider -divide_by 1 [get_ports rd_clk]
set_clock_uncertainty -setup 0.22 [get_clocks {rd_div rd_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {rd_div rd_clk}]

# readout pins
# launched on the falling edge of rd_div, half a period ahead of the rising edge of rd_clk
set_output_delay -clock rd_clk -min -1.5 [get_ports {rd_data[*] rd_valid rd_frame}]
set_output_delay -clock rd_clk -max 5.5 [get_ports {rd_data[*] rd_valid rd_frame}]

# the rd_clk pin carries only clock arrivals, so this delay times nothing. It keeps
# check_setup from listing the forwarded clock's own pin as an unconstrained endpoint.
set_output_delay -clock rd_div 0.0 [get_ports rd_clk]
