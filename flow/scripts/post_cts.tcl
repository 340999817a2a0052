# Timing repair after the clock tree

# read the constraints again, so that the port budgets take the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(NQG_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
