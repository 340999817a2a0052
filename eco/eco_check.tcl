# Timing and leakage of one corner

set corner $::env(ECO_CORNER)
set libraries [split [string trim [read [open $::env(ECO_LIBRARIES)]]] \n]
foreach library $libraries {
  read_liberty $library
}
read_db $::env(ECO_CHECK_DB)
read_spef -name $corner $::env(ECO_SPEF)

# time both modes
set ::clock_tree_built 1
read_sdc -mode func $::env(ECO_FUNC_SDC)
define_scene func_$corner -mode func -liberty $libraries -spef $corner
read_sdc -mode shift $::env(ECO_SHIFT_SDC)
define_scene shift_$corner -mode shift -liberty $libraries -spef $corner

proc worst {scene side} {
  set end [lindex [sta::find_timing_paths -path_delay $side -scenes [list $scene] -group_path_count 1 -sort_by_slack] 0]
  expr {[$end slack] * 1e12}
}

# report the figures
set figures {}
foreach mode {func shift} {
  dict set figures setup_${mode}_ps [worst ${mode}_$corner max]
  dict set figures hold_${mode}_ps [worst ${mode}_$corner min]
}
with_output_to_variable text {report_power -scene func_$corner -digits 5}
set cells 0.0
foreach line [split $text \n] {
  if {[regexp {^(Sequential|Combinational|Clock)\s+\S+\s+\S+\s+(\S+)} $line -> group watts]} {
    set cells [expr {$cells + $watts * 1e3}]
  }
  if {[regexp {^Total\s+\S+\s+\S+\s+(\S+)} $line -> watts]} {
    dict set figures leakage_total_mW [expr {$watts * 1e3}]
  }
}
dict set figures leakage_cells_mW $cells
set file [open $::env(ECO_FIGURES) w]
dict for {name value} $figures {
  puts [format "%s %s %.4f" $corner $name $value]
  puts $file [format "%s\t%.4f" $name $value]
}
close $file

# compare hold with the closed database
# Vt swaps only slow data paths, but a rerouted net can gain or lose a fraction of a ps either way.
# The worst hold slack may therefore fall, though never under the margin, nor at all where it was
# under the margin before.
if {[info exists ::env(ECO_REFERENCE)]} {
  set reference [open $::env(ECO_REFERENCE)]
  set failed 0
  while {[gets $reference line] >= 0} {
    lassign [split $line \t] name before
    if {![string match hold_* $name]} continue
    set after [dict get $figures $name]
    set floor [expr {min($before, $::env(ECO_MARGIN))}]
    if {$after < $floor - 0.01} {
      puts [format "FAIL %s %s: %.4f ps after the ECO, %.4f ps before, floor %.4f ps" $corner $name $after $before $floor]
      set failed 1
    } else {
      puts [format "PASS %s %s: %.4f ps after the ECO, %.4f ps before, floor %.4f ps" $corner $name $after $before $floor]
    }
  }
  close $reference
  if {$failed} {
    error "hold at $corner got worse"
  }
}
