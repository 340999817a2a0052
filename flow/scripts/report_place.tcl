# Placed timing and congestion

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# setup at the slow corner, hold at the fast one
puts "Setup"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_clock_min_period
puts "Hold"
report_worst_slack -min -digits 1
report_tns -min -digits 1

# the worst endpoints of each group, then the two worst paths of each in full
report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 1
report_checks -path_delay max -scenes slow -group_path_count 2 -fields {fanout cap slew} -digits 1

# count the cells by Vt, taps and fillers aside
set counts {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {vt count} $counts {
  puts [format "Vt %-2s %6d cells, %4.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}

# route globally in this session alone, for the congestion
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt
