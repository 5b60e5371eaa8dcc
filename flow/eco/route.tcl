# the change of release 1.4 routed on release 1.3's routed database. the global router
# follows the change incrementally, the changed nets lose their wires and the detailed
# router takes them again; every other wire stays as the base routed it
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
source [file join [file dirname [info script]] gate_low.tcl]
set_propagated_clock [all_clocks]

# the same layers and adjustments as the global route step
source $::env(FASTROUTE_TCL)
global_route -start_incremental
eco_gate_low
set rerouted 0
foreach name [dict keys $::eco_nets] {
  set net [[ord::get_db_block] findNet $name]
  if {[$net isSpecial]} {
    utl::error FLW 142 "$name is a special net"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::info FLW 143 "wires of $rerouted changed nets taken off"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# the router's settings of the route step
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -verbose 1 {*}$arguments

# antennas are repaired by routing alone, since no diode may be added
if {[check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log]} {
  utl::warn FLW 144 "antenna violations after the change, see 6_0_eco_antennas.log"
}
if {![design_is_routed]} {
  utl::error FLW 145 "nets left unrouted after the change"
}

eco_report $::env(REPORTS_DIR)/6_0_eco_changes.txt
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_base.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_0_base.sdc $::env(RESULTS_DIR)/6_final.sdc
