# Abstract and parasitics of the final layout

set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
puts "Reading the final layout"
read_db $::env(RESULTS_DIR)/6_final.odb

# block every layer that the layout uses, leaving the pins open
puts "Writing $views/$design.lef"
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# take the flow's extraction where there is one, else extract afresh
set spef $::env(RESULTS_DIR)/6_final.spef
if {[file exists $spef]} {
  puts "Copying $spef"
  file copy -force $spef $views/$design.spef
  file mtime $views/$design.spef [clock seconds]
} else {
  puts "Extracting the routed wires"
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/$design.spef
}
