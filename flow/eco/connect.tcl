# the change of release 1.4 on release 1.3's routed database, before any routing, so
# that the equivalence checks can judge the netlist first
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
source [file join [file dirname [info script]] gate_low.tcl]

eco_gate_low
eco_report $::env(REPORTS_DIR)/6_0_eco_changes.txt

write_db $::env(RESULTS_DIR)/6_0_connected.odb
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/6_0_connected.v
