# timing model of one corner in a session of its own, since with several corners
# loaded the fast model takes the slow corner's clock-to-output
source [file join [file dirname [info script]] view_corner.tcl]

# rd_clk is a generated clock on its own output port, so the writer would relate the
# port to itself. without that clock the port is an output of rd_div, which has no arc.
delete_generated_clock [get_clocks rd_clk]

# the model carries the latency of the tree, not the clock's source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name jinhua_corr_$corner $::env(VIEWS_DIR)/jinhua_corr_$corner.lib
