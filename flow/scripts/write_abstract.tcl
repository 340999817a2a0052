# Abstract and parasitics of the final layout

set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set source $::env(VIEWS_SOURCE)
puts "Reading $source/6_final.odb"
read_db $source/6_final.odb

# block every layer that the layout uses, leaving the pins open
puts "Writing $views/$design.lef"
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# take the source's extraction where there is one, else extract afresh
set spef $source/6_final.spef
if {[file exists $spef]} {
  puts "Copying $spef"
  file copy -force $spef $views/$design.spef
  file mtime $views/$design.spef [clock seconds]
} else {
  puts "Extracting the routed wires"
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/$design.spef
}
