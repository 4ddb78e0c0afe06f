# Writes the level's SDC for one corner with its port budgets as numbers
set corner $::env(VIEW_CORNER)
set kit_files [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach file [concat $::env($kit_files) $::env(ADDITIONAL_LIBS)] {
  read_liberty $file
}

set source $::env(VIEW_SOURCE)
read_db $::env(RESULTS_DIR)/$source
source $::env(LAYER_PARASITICS_FILE)
if {$source eq "6_final.odb"} {
  set ::clock_tree_built 1
  read_spef $::env(RESULTS_DIR)/6_final.spef
  read_sdc $::env(LEVEL_SDC)
} else {
  estimate_parasitics -placement
  read_sdc $::env(LEVEL_SDC)
}
write_sdc -no_timestamp -digits 4 $::env(VIEW_SDC)
