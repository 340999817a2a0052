# Constraints of one sign-off mode on the placed design

# read the mode's constraints alone, with scan_en held as sign-off holds it
unset -nocomplain ::env(SCAN_EN_FREE)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(MODE_SDC)
source $::env(LAYER_PARASITICS_FILE)
source [file dirname [info script]]/check_constraints.tcl
