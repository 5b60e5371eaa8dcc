# abstract, netlists and parasitics of the routed chip
# make views (VIEWS_DIR is the output folder)
set views $::env(VIEWS_DIR)
read_db $::env(RESULTS_DIR)/6_final.odb

write_abstract_lef -bloat_occupied_layers $views/jinhua_corr.lef

# netlists
# pad fillers, corners and bond pads have no function, and the bond pads no model.
# with supply pins the pad fillers and corners stay, since they carry the pad ring's supplies.
write_verilog -remove_cells {bondpad_70x70 sg13g2_Filler* sg13g2_Corner} $views/jinhua_corr.v
write_verilog -include_pwr_gnd -remove_cells {bondpad_70x70} $views/jinhua_corr_pg.v

# extraction last, since it rewrites the router's patch wires in the database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/jinhua_corr_typ_1p20V_25C.spef

# sign-off reads this one extraction at every corner, with the capacitance unit
# scaled by 1.12 at the slow corner and 0.88 at the fast one
set file [open $views/jinhua_corr_typ_1p20V_25C.spef]
set text [read $file]
close $file
if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
  error "jinhua_corr_typ_1p20V_25C.spef: no capacitance unit of 1 PF to scale"
}
foreach {corner scale} {slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88} {
  set file [open $views/jinhua_corr_$corner.spef w]
  puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
  close $file
}
