# Timing and area of a stage

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

# take the extracted parasitics of a routed stage, else the placement's estimate
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# setup at the slow corner, hold at the fast one
puts "Setup"
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts "Hold"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 3 -format end -digits 1
report_checks -path_delay min -group_path_count 3 -format end -digits 1
report_checks -path_delay max -fields {fanout cap slew} -digits 1

# count the cells by Vt and their area, taps and fillers aside
set counts {R 0 L 0 SL 0}
set area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {vt count} $counts {
  puts [format "Vt %-2s %6d cells, %4.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
puts [format "Cells %d, area %.1f um2" $total $area]
