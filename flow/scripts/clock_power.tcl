# Clock network power after the tree

# read the typical corner and the built tree
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
set stage [expr {[info exists ::env(POWER_STAGE)] ? $::env(POWER_STAGE) : "4_cts"}]
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(NQG_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set block [ord::get_db_block]

# Take the activity of a sign-off power run where its pin names match this database. Its file
# calls a setter that only some timers have, so one is given here where it is missing.
set time_unit [sta::time_ui_sta 1.0]
set activity_pins 0
if {[info exists ::env(POWER_ACTIVITY)] && $::env(POWER_ACTIVITY) ne ""} {
  if {![file readable $::env(POWER_ACTIVITY)]} {
    puts "Error: no activity file at $::env(POWER_ACTIVITY)"
    exit 1
  }
  if {![llength [info commands ::sta::set_power_pin_activity]]} {
    proc ::sta::set_power_pin_activity {pin density duty} {
      incr ::activity_pins
      set_power_activity -pins $pin -density [expr {$density * $::time_unit}] -duty $duty
    }
    proc ::sta::set_power_input_port_activity {port density duty} {
      set_power_activity -input_ports $port -density [expr {$density * $::time_unit}] -duty $duty
    }
  }
  namespace eval ::so {}
  puts "Reading activity from $::env(POWER_ACTIVITY)"
  source $::env(POWER_ACTIVITY)
  puts "Activity taken at $activity_pins pins"
  if {$activity_pins == 0} {
    puts "Error: no pin of the activity file is in this database"
    exit 1
  }
}

# Reads the activity that the sign-off run gave a pin, as {density duty}, or nothing.
proc signoff_activity {inst pin} {
  set key "[string map {\\ {}} [$inst getName]].$pin"
  if {[info exists ::so::activity($key)]} {
    return $::so::activity($key)
  }
  return {}
}

# Walk each clock from its port. Every load of a clock net takes the activity of the net's driver,
# because the tree's buffers have other names than in any earlier run. A gate passes on the
# activity that the sign-off run measured at its output, and the clock's own where there is none.
set tree_cells {}
set gates {}
set gates_without_activity {}
proc set_activity {iterm activity} {
  lassign $activity density duty
  set_power_activity -pins [sta::db_to_sta_pin $iterm] -density [expr {$density * $::time_unit}] -duty $duty
}
proc walk {net activity} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set_activity $iterm $activity
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      dict set ::gates $inst $master
      set output [signoff_activity $inst GCLK]
      if {![llength $output]} {
        lappend ::gates_without_activity [$inst getName]
        set output $activity
      }
      set gclk [$inst findITerm GCLK]
      set_activity $gclk $output
      walk [$gclk getNet] $output
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      dict set ::tree_cells $inst $master
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set_activity $output $activity
        walk [$output getNet] $activity
      }
    }
  }
}
foreach clock [all_clocks] {
  set period_s [expr {[get_property $clock period] * $time_unit}]
  foreach source [get_property $clock sources] {
    set net [$block findNet [get_full_name [get_nets -of_objects $source]]]
    puts "Walking [get_name $clock] from [get_full_name $source]"
    walk $net [list [expr {2.0 / $period_s}] 0.5]
  }
}
if {![dict size $tree_cells]} {
  puts "Error: no clock buffer found"
  exit 1
}
if {[llength $gates_without_activity]} {
  puts "[llength $gates_without_activity] of [dict size $gates] gates have no measured activity and pass\
    every edge here, for example [lindex $gates_without_activity 0]"
}

# Adds up the power of a list of instances: internal, switching, leakage and total in mW.
proc group_power {insts} {
  set sums {0.0 0.0 0.0 0.0}
  foreach inst $insts {
    set values [sta::instance_power [sta::db_to_sta_inst $inst] [sta::cmd_scene]]
    set sums [lmap sum $sums value $values { expr {$sum + 1e3 * $value} }]
  }
  return $sums
}
proc print_group {label insts} {
  lassign [group_power $insts] internal switching leakage total
  puts [format "%-28s %5d  %8.4f  %8.4f  %8.5f  %8.4f" $label [llength $insts] $internal $switching $leakage $total]
}

# report the tree by Vt and by cell, then the gates
puts [format "%-28s %5s  %8s  %8s  %8s  %8s" group cells internal switching leakage total]
set by_vt {}
set by_master {}
dict for {inst master} $tree_cells {
  regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt
  dict lappend by_vt $vt $inst
  dict lappend by_master $master $inst
}
print_group "clock buffers" [dict keys $tree_cells]
dict for {vt insts} $by_vt {
  print_group "  Vt $vt" $insts
}
foreach master [lsort [dict keys $by_master]] {
  print_group "  $master" [dict get $by_master $master]
}
print_group "clock gates" [dict keys $gates]
print_group "buffers and gates" [concat [dict keys $tree_cells] [dict keys $gates]]
report_power -digits 4
