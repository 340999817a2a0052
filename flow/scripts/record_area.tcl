# Netlist area record

# note the area that sizes the core, for the floorplan check
set cells 0.0
set macros 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } else {
    set cells [expr {$cells + $area}]
  }
}
set record [open $::env(RESULTS_DIR)/1_synth_area.txt w]
puts $record "cells $cells macros $macros"
close $record
puts "Area: cells [format %.1f $cells] um2, macros [format %.1f $macros] um2"
