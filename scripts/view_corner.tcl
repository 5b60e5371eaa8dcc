# the final database at one corner with that corner's extraction, for make views
# (VIEW_CORNER is a corner of signoff/jinhua_corr.toml)
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper [lindex [split $corner _] 0]]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEWS_DIR)/jinhua_corr_$corner.spef
set_propagated_clock [all_clocks]
