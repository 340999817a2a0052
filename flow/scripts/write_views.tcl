# DEF and netlist of a stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VIEW_STAGE).odb $::env(VIEW_STAGE).sdc
write_def $::env(RESULTS_DIR)/$::env(VIEW_STAGE).def
write_verilog $::env(RESULTS_DIR)/$::env(VIEW_STAGE).v
