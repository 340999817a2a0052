# Timing model of one corner

source $::env(SCRIPTS_DIR)/util.tcl
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set model_corner $::env(CORNERS)
if {[llength $model_corner] != 1} {
  error "A timing model takes exactly one corner, not '$model_corner'"
}

# load the corner's libraries alone, then the final layout
source $::env(SCRIPTS_DIR)/read_liberty.tcl
puts "Reading $::env(VIEWS_SOURCE)/6_final.odb"
read_db $::env(VIEWS_SOURCE)/6_final.odb
read_spef $views/$design.spef

# Read the constraints with the clock tree marked as built, so that the port budgets count from
# the mean arrival of the routed tree.
set ::clock_tree_built 1

# Leave scan_en free, as the layout flow does, so that the model also carries the scan ports.
set ::env(SCAN_EN_FREE) 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

# The constraints set the output loads after the parasitics were read, and a load set later is
# timed wrongly until the parasitics are read again.
read_spef $views/$design.spef

# report the corner's slack as a reference for the model
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# write the model
set model $::env(MODEL_LIB)
puts "Writing $model at the $model_corner corner"
write_timing_model -library_name [file rootname [file tail $model]] -cell_name $design $model
