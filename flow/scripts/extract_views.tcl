# Parasitics of the final layout for the hand-off views
#
# Run by OpenROAD from the final DEF, with the kit's via resistances and extraction rules, so that
# the views' parasitics are those that sign-off times the block with. The router's own extractor
# gives other parasitics from the same layout (fewer coupling capacitances), and the timing models
# written from them read the worst setup path about 18 ps worse than sign-off.

set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set def $::env(VIEWS_SOURCE)/6_final.def

proc fail {message} {
  puts "FAIL extraction: $message"
  exit 1
}

foreach file [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) $def \
    $::env(PLATFORM_DIR)/setRC.tcl $::env(RCX_RULES)] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
puts "Reading $def"
read_def $def

# The technology LEF gives the vias no resistance. The kit's RC settings give it in kilohms a
# cut; the extractor takes it in ohms from each cut layer.
set tech [ord::get_db_tech]
set vias {}
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> via kilohms]} {
    set layer [$tech findLayer $via]
    if {$layer eq "NULL"} {
      fail "the kit's RC settings name $via, which the technology lacks"
    }
    $layer setResistance [expr {$kilohms * 1000.0}]
    dict set vias $via [expr {$kilohms * 1000.0}]
  }
}
close $rc
if {[dict size $vias] < 8} {
  fail "the kit's RC settings gave [dict size $vias] via resistances, not 8"
}
puts "Via resistances in ohms: $vias"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/$design.spef
