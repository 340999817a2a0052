# Abstract of the final layout

set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set source $::env(VIEWS_SOURCE)
puts "Reading $source/6_final.odb"
read_db $source/6_final.odb

# block every layer that the layout uses, leaving the pins open
puts "Writing $views/$design.lef"
write_abstract_lef -bloat_occupied_layers $views/$design.lef
