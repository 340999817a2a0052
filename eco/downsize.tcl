# Downsizing by activity

set out $::env(ECO_DOWNSIZED)
set logs $::env(ECO_LOGS)
set batch_size $::env(ECO_BATCH)
set slew_band $::env(ECO_SLEW_BAND)
set capacitance_band $::env(ECO_CAPACITANCE_BAND)

# read the closed database with the libraries of each corner
foreach corner {SS FF TT} {
  set file [open [file join $::env(ECO_LIBERTY) $corner.list]]
  set libraries($corner) [split [string trim [read $file]] \n]
  close $file
  foreach library $libraries($corner) {
    read_liberty $library
  }
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# time both modes at SS and FF, and the functional mode at TT for power
# Port budgets count from the mean clock arrival, which the SDC reads from the built tree.
set ::clock_tree_built 1
read_sdc -mode func $::env(ECO_FUNC_SDC)
read_sdc -mode shift $::env(ECO_SHIFT_SDC)
set scenes {}
foreach corner {SS FF} {
  foreach mode {func shift} {
    define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner)
    dict set scenes ${mode}_$corner $corner
  }
}
define_scene func_TT -mode func -liberty $libraries(TT)
dict set scenes func_TT TT
set setup_scenes {func_SS shift_SS}
set hold_scenes {func_FF shift_FF func_SS shift_SS}

# read sign-off's parasitics
# Each scene reads its files unnamed, so that a later read replaces them: the ECO goes back and
# forth between sign-off's parasitics and its own extractions.
proc read_parasitics {files} {
  foreach {scene corner} $::scenes {
    foreach file $files {
      read_spef -corner $scene [string map [list @ $corner] $file]
    }
  }
}
read_parasitics [list [file join $::env(ECO_PARASITICS) @.spef]]

# annotate the workload's activity
# Sign-off names a pin by its instance, with the backslashes of escaped names dropped and each /
# turned into a dot, then a dot and the pin.
set file [open $::env(ECO_ACTIVITY)]
set activity {}
while {[gets $file line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    dict set activity [subst -nocommands -novariables $name] [list $density $duty]
  }
}
close $file
set per_unit [sta::time_ui_sta 1.0]
set annotated 0
set pins 0
foreach inst [$block getInsts] {
  set prefix [string map {\\ {} / .} [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    incr pins
    set name $prefix.[[$iterm getMTerm] getName]
    if {![dict exists $activity $name]} continue
    lassign [dict get $activity $name] density duty
    set_power_activity -pins [sta::db_to_sta_pin $iterm] -density [expr {$density * $per_unit}] -duty $duty
    incr annotated
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [get_clocks -quiet $name] ne "" || ![dict exists $activity $name]} continue
  lassign [dict get $activity $name] density duty
  set_power_activity -input_ports [get_ports $name] -density [expr {$density * $per_unit}] -duty $duty
}
puts "Activity: $annotated of $pins cell pins annotated from [dict size $activity] names"
if {$annotated < 0.7 * $pins} {
  error "the activity file does not fit the database: only $annotated of $pins pins found in it"
}

proc ps {seconds} {
  expr {$seconds * 1e12}
}

# endpoint_slacks: {endpoint slack_ps} of every endpoint of a scene under the limit, late or early
proc endpoint_slacks {scene side {limit 1e6}} {
  set slacks {}
  foreach end [sta::find_timing_paths -path_delay $side -scenes [list $scene] -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max $limit] {
    set name [sta::get_full_name [$end pin]]
    set slack [ps [$end slack]]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  return $slacks
}

proc worst {scene side} {
  set end [lindex [sta::find_timing_paths -path_delay $side -scenes [list $scene] -group_path_count 1 -sort_by_slack] 0]
  ps [$end slack]
}

# all_slacks: endpoint slacks of every setup and hold scene
proc all_slacks {} {
  set slacks {}
  foreach scene $::setup_scenes {
    dict set slacks $scene,max [endpoint_slacks $scene max]
  }
  foreach scene $::hold_scenes {
    dict set slacks $scene,min [endpoint_slacks $scene min]
  }
  return $slacks
}

# cell_power: standard-cell power at TT in mW, by internal, switching and leakage and in all
proc cell_power {} {
  with_output_to_variable text {report_power -scene func_TT -digits 6}
  set sums {0.0 0.0 0.0 0.0}
  set groups 0
  foreach line [split $text \n] {
    if {[regexp {^(Sequential|Combinational|Clock)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
      set sums [lmap sum $sums value [list $internal $switching $leakage $total] {expr {$sum + $value * 1e3}}]
      incr groups
    }
  }
  if {$groups != 3} {
    error "the power report gave $groups of the three groups of standard cells"
  }
  return $sums
}

# compare with sign-off on the closed database
# Only endpoints where this session reads more slack than sign-off can hide a miss, so each band is
# twice the largest such difference plus the margin.
proc signoff_slacks {mode corner kind {ports 0}} {
  set reference {}
  set side [expr {$kind eq "setup" ? "max" : "min"}]
  set file [open [file join $::env(ECO_SIGNOFF_TIMING) $mode $corner sta.tsv]]
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[lrange $fields 0 2] eq [list slack $side $kind] || ($ports && [lrange $fields 0 2] eq [list slack $side "output $kind"])} {
      set name [lindex $fields 5]
      set slack [expr {[lindex $fields 4] * 1e3}]
      if {![dict exists $reference $name] || $slack < [dict get $reference $name]} {
        dict set reference $name $slack
      }
    }
  }
  close $file
  return $reference
}

set optimism {setup 0.0 hold 0.0}
foreach {scene kind} {func_SS setup shift_SS setup func_FF hold shift_FF hold func_SS hold shift_SS hold} {
  lassign [split $scene _] mode corner
  set reference [signoff_slacks $mode $corner $kind]
  set ours [endpoint_slacks $scene [expr {$kind eq "setup" ? "max" : "min"}]]
  set compared 0
  set low 0.0
  set high 0.0
  dict for {name slack} $ours {
    if {![dict exists $reference $name]} continue
    set difference [expr {$slack - [dict get $reference $name]}]
    set low [expr {min($low, $difference)}]
    set high [expr {max($high, $difference)}]
    incr compared
  }
  if {$compared < 0.9 * [dict size $reference]} {
    error "$scene: only $compared of [dict size $reference] sign-off $kind endpoints were found in this session"
  }
  puts [format "%s %s against sign-off: %d endpoints, worst %.2f ps here and %.2f ps there, difference from %.2f to %+.2f ps" \
          $scene $kind $compared [tcl::mathfunc::min {*}[dict values $ours]] [tcl::mathfunc::min {*}[dict values $reference]] $low $high]
  dict set optimism $kind [expr {max([dict get $optimism $kind], $high)}]
}
dict for {kind value} $optimism {
  if {$value > 10.0} {
    error "this session reads up to $value ps more $kind slack than sign-off, too far to judge resizing"
  }
}
set band [expr {2.0 * [dict get $optimism setup] + $::env(ECO_MARGIN)}]
puts [format "Setup band: %.2f ps (twice %.2f ps of optimism against sign-off, plus %s ps)" $band [dict get $optimism setup] $::env(ECO_MARGIN)]

# Resizing never lowers the worst hold slack. Only the router may, and not under the margin.
set worst_hold [tcl::mathfunc::min {*}[lmap scene $hold_scenes {worst $scene min}]]
set hold_floor [expr {max(2.0 * [dict get $optimism hold] + $::env(ECO_MARGIN), $worst_hold)}]
puts [format "Hold floor: %.2f ps (twice %.2f ps of optimism plus %s ps, or the worst hold slack of %.2f ps)" \
        $hold_floor [dict get $optimism hold] $::env(ECO_MARGIN) $worst_hold]

# record the closed database's slack and power on sign-off's parasitics
set closed_signoff [all_slacks]
set closed_power [lindex [cell_power] 3]

# take over the Vt swaps
# They were made on this database with sign-off's parasitics, and their log lists the swaps of each
# round in order.
set file [open $::env(ECO_SWAPS)]
gets $file
set swaps 0
while {[gets $file line] >= 0} {
  lassign [split $line \t] round name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
    error "the Vt swap of $name from $from in round $round does not fit the database"
  }
  $inst swapMaster [$db findMaster $to]
  incr swaps
}
close $file
puts "Vt swaps taken over: $swaps"

# find the clock network
# Every cell that a clock reaches is part of it, clock gates, muxes and the registers themselves
# included.
set clock_cells {}
set nets {}
foreach clock [get_clocks *] {
  foreach source [$clock sources] {
    lappend nets [[$block findBTerm [get_full_name $source]] getNet]
  }
}
set seen_nets {}
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  if {[dict exists $seen_nets [$net getName]]} continue
  dict set seen_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {[dict exists $clock_cells [$inst getName]]} continue
    dict set clock_cells [$inst getName] 1
    set pin [sta::db_to_sta_pin $iterm]
    if {$pin ne "NULL" && [get_property $pin is_register_clock]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
puts "Clock network: [dict size $clock_cells] cells"

# find the port registers and the buffers between them and the ports
# These stay as they are, so that the block's timing views keep their pin loads and arcs.
proc is_register {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::db_to_sta_pin $iterm]
    if {$pin ne "NULL" && [get_property $pin is_register_clock]} {
      return 1
    }
  }
  return 0
}

proc is_buffer {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  expr {$cell ne "" && ([get_property [lindex $cell 0] is_buffer] || [get_property [lindex $cell 0] is_inverter])}
}

set port_cells {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
  if {[get_clocks -quiet [$bterm getName]] ne ""} continue
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set chains [list [list $net {}]]
  while {[llength $chains]} {
    lassign [lindex $chains end] net chain
    set chains [lrange $chains 0 end-1]
    foreach iterm [$net getITerms] {
      if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        if {$input && [[$iterm getMTerm] getName] ne "D"} continue
        foreach name [list [$inst getName] {*}$chain] {
          dict set port_cells $name 1
        }
      } elseif {[is_buffer $inst] && [$inst getName] ni $chain} {
        foreach next [$inst getITerms] {
          set onward [expr {$input ? [$next isOutputSignal] : [$next isInputSignal]}]
          if {$onward && [$next getNet] ne "NULL"} {
            lappend chains [list [$next getNet] [list {*}$chain [$inst getName]]]
          }
        }
      }
    }
  }
}
puts "Port registers and their buffers: [dict size $port_cells] cells"

# find the cells that case analysis holds constant in some mode
# Such a pin has no timing and no slew in that mode's scenes, so a resize there could not be judged.
# The scan enable tree is held in both modes, at 0 in func and at 1 in shift.
set constant_cells {}
set mode [sta::cmd_mode_name]
foreach held {func shift} {
  set_mode $held
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      set pin [sta::db_to_sta_pin $iterm]
      if {$pin ne "NULL" && [sta::pin_sim_logic_value $pin] in {0 1}} {
        dict set constant_cells [$inst getName] 1
        break
      }
    }
  }
}
set_mode $mode
puts "Cells with a pin held constant: [dict size $constant_cells]"

# find the next smaller drive of each master
# The smaller cell has the same function, pins and Vt, and the flow may use it.
proc drive {name} {
  if {![regexp {^(.+?)x(\d*)(?:p(\d+))?f?_ASAP7_75t_(R|L|SL)$} $name -> base whole fraction vt]} {
    return ""
  }
  list $base $vt [expr [format %s.%s [expr {$whole eq "" ? 0 : $whole}] [expr {$fraction eq "" ? 0 : $fraction}]]]
}

proc usable {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

set family {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {[$master getType] ne "CORE" || ![usable $name] || [get_lib_cells -quiet */$name] eq ""} continue
    set key [drive $name]
    if {$key ne ""} {
      dict lappend family [lrange $key 0 1] [list [lindex $key 2] [$master getWidth] $name]
    }
  }
}

# Of two smaller drives of one size (BUFx4 and BUFx4f) the narrower is taken.
set smaller_of {}
proc smaller {master} {
  set name [$master getName]
  if {[dict exists $::smaller_of $name]} {
    return [dict get $::smaller_of $name]
  }
  set found ""
  set key [drive $name]
  if {$key ne "" && [dict exists $::family [lrange $key 0 1]]} {
    set cell [lindex [get_lib_cells */$name] 0]
    foreach entry [lsort -real -decreasing -index 0 [lsort -integer -index 1 [dict get $::family [lrange $key 0 1]]]] {
      lassign $entry size width other
      if {$size < [lindex $key 2] && [sta::equiv_cells $cell [lindex [get_lib_cells */$other] 0]]} {
        set found [[ord::get_db] findMaster $other]
        break
      }
    }
  }
  dict set ::smaller_of $name $found
  return $found
}

# list the candidates
# Macros, taps, fill and tie cells have other master types. Registers, clock gates and latches are
# sequential in Liberty.
set candidates {}
set kept {clock 0 port 0 constant 0 sequential 0 smallest 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
  set name [$inst getName]
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  if {$cell eq ""} continue
  if {[dict exists $clock_cells $name]} {
    dict incr kept clock
  } elseif {[dict exists $port_cells $name]} {
    dict incr kept port
  } elseif {[dict exists $constant_cells $name]} {
    dict incr kept constant
  } elseif {[get_property $cell is_sequential]} {
    dict incr kept sequential
  } elseif {[smaller $master] eq ""} {
    dict incr kept smallest
  } else {
    dict set candidates $name $inst
  }
}
puts "Candidates: [dict size $candidates] cells with a smaller drive; left as they are: [dict get $kept clock] in the clock network,\
      [dict get $kept port] at ports, [dict get $kept constant] held constant, [dict get $kept sequential] other sequential cells,\
      [dict get $kept smallest] at their smallest usable drive"

# neighbours: the cell, the drivers of its inputs and the loads of its outputs, whose power a resize changes
proc neighbours {inst} {
  set found [list $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && ([$iterm isInputSignal] ? [$other isOutputSignal] : [$other isInputSignal])} {
        lappend found [$other getInst]
      }
    }
  }
  lsort -unique $found
}

proc power_of {insts} {
  set sum 0.0
  foreach inst $insts {
    set sum [expr {$sum + [lindex [sta::instance_power [sta::db_to_sta_inst $inst] [sta::find_scene func_TT]] 3]}]
  }
  return $sum
}

proc stage_delay {inst} {
  set output_arrival 0.0
  set input_arrival 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set pin [sta::db_to_sta_pin $iterm]
    if {$pin eq "NULL"} continue
    set arrival [get_property $pin arrival_max]
    if {![string is double -strict $arrival]} continue
    if {[$iterm isOutputSignal]} {
      set output_arrival [expr {max($output_arrival, $arrival)}]
    } else {
      set input_arrival [expr {max($input_arrival, $arrival)}]
    }
  }
  expr {min(max($output_arrival - $input_arrival, 0.0), 200.0)}
}

proc cell_slack {inst} {
  set slack 1e6
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [sta::db_to_sta_pin $iterm]
    if {$pin eq "NULL"} continue
    set value [get_property $pin slack_max]
    if {[string is double -strict $value]} {
      set slack [expr {min($slack, $value)}]
    }
  }
  return $slack
}

# limit margins as shares of the limits, worst pin first
proc limit_margin {kind} {
  if {$kind eq "slew"} {
    set ratio [sta::max_slew_check_slack_limit]
    with_output_to_variable text {report_check_types -max_slew}
  } else {
    set ratio [sta::max_capacitance_check_slack_limit]
    with_output_to_variable text {report_check_types -max_capacitance}
  }
  set pin ""
  regexp -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \((?:MET|VIOLATED)\)} $text -> pin
  list $ratio $pin
}

proc status {label} {
  set figures {}
  foreach scene $::setup_scenes {
    dict set figures setup_$scene [worst $scene max]
  }
  foreach scene $::hold_scenes {
    dict set figures hold_$scene [worst $scene min]
  }
  dict set figures slew [expr {100 * [lindex [limit_margin slew] 0]}]
  dict set figures capacitance [expr {100 * [lindex [limit_margin capacitance] 0]}]
  lassign [cell_power] internal switching leakage total
  dict set figures power $total
  puts [format "%s: setup func SS %.2f ps, shift SS %.2f ps; hold func FF %.2f ps, shift FF %.2f ps, func SS %.2f ps, shift SS %.2f ps;\
                slew margin %.1f%%, capacitance margin %.1f%%; cells at TT %.4f mW (internal %.4f, switching %.4f, leakage %.4f)" \
          $label {*}[dict values $figures] $internal $switching $leakage]
  return $figures
}

set before [status "After the Vt swaps"]
puts [format "Standard-cell power at TT, workload's activity: %.4f mW closed, %.4f mW after the Vt swaps" $closed_power [dict get $before power]]

# extract the closed wires here as well
# Only this session can extract the rerouted nets, and its extraction reads some paths over 20 ps
# apart from sign-off's, so routing is judged by the difference between two of its extractions.
source [file join $::env(PLATFORM_DIR) setRC.tcl]
set rules [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
extract_parasitics -ext_model_file $rules
write_spef [file join $out closed.spef]
set slew_floor [expr {min($slew_band, [dict get $before slew] / 100)}]
set capacitance_floor [expr {min($capacitance_band, [dict get $before capacitance] / 100)}]

# undo: puts instances back on their masters from before the round, for good
proc undo {names} {
  upvar #0 swapped swapped
  set count 0
  foreach name $names {
    if {![dict exists $swapped $name]} continue
    lassign [dict get $swapped $name] inst old
    $inst swapMaster $old
    dict unset swapped $name
    dict set ::settled $name 1
    incr count
  }
  return $count
}

# the resize of this round on a path, or else one on a cell that loads its nets, or else one in the
# fan-in of its cells
proc swapped_on_path {end} {
  upvar #0 swapped swapped
  set found {}
  set nets {}
  foreach pin [[$end path] pins] {
    if {![$pin is_top_level_port]} {
      set name [[sta::sta_to_db_inst [$pin instance]] getName]
      if {[dict exists $swapped $name]} {
        lappend found $name
      }
    }
    set net [$pin net]
    if {$net ne "NULL"} {
      lappend nets [sta::sta_to_db_net $net]
    }
  }
  if {![llength $found]} {
    foreach net [lsort -unique $nets] {
      foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[dict exists $swapped $name]} {
          lappend found $name
        }
      }
    }
  }

  # A cell's output slew is the worst over all its inputs, so a resize in the cone of a side input
  # changes the path too.
  set frontier [lsort -unique [lmap net $nets {$net getName}]]
  set seen {}
  for {set depth 0} {![llength $found] && $depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net_name $frontier {
      set net [[ord::get_db_block] findNet $net_name]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        foreach driver [[$iterm getInst] getITerms] {
          if {![$driver isInputSignal] || [$driver getNet] eq "NULL"} continue
          set input_net [$driver getNet]
          if {[dict exists $seen [$input_net getName]]} continue
          dict set seen [$input_net getName] 1
          foreach source [$input_net getITerms] {
            if {![$source isOutputSignal]} continue
            set name [[$source getInst] getName]
            if {[dict exists $swapped $name]} {
              lappend found $name
            }
          }
          lappend next [$input_net getName]
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $found]
}

# resizes of this round at a pin's cell or on its net
proc swapped_at_pin {pin_name} {
  upvar #0 swapped swapped
  set found {}
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return $found
  }
  set name [[sta::sta_to_db_inst [$pin instance]] getName]
  if {[dict exists $swapped $name]} {
    lappend found $name
  }
  set net [$pin net]
  if {$net ne "NULL"} {
    foreach iterm [[sta::sta_to_db_net $net] getITerms] {
      set other [[$iterm getInst] getName]
      if {[dict exists $swapped $other]} {
        lappend found $other
      }
    }
  }
  return $found
}

# resizes of this round at a pin's cell, on its net, or else on the worst path through it
proc swapped_near_pin {pin_name} {
  set found [swapped_at_pin $pin_name]
  set pin [get_pins -quiet $pin_name]
  if {![llength $found] && $pin ne ""} {
    set end [lindex [sta::find_timing_paths -path_delay max -through [list $pin] -group_path_count 1 -endpoint_path_count 1] 0]
    if {$end ne ""} {
      set found [swapped_on_path $end]
    }
  }
  return $found
}

# resize in rounds
# Each round takes the cells whose next smaller drive saves most power at TT with the workload's
# activity, among those whose slack covers a guess of the delay that it costs. Where a setup
# endpoint ends under the band, or a hold endpoint under the floor, or under its slack before the
# round where that was already lower, resizes on its path are taken back until none fails. A cell
# that was taken back is not tried again.
set original {}
set settled {}
if {!$::env(ECO_RESIZE)} {
  puts "Resizing left out: the Vt swaps stand alone"
  set candidates {}
}
set rounds [open [file join $logs downsize_rounds.tsv] w]
puts $rounds [join {round resized taken_back saving_uW setup_func_SS_ps setup_shift_SS_ps hold_func_FF_ps hold_shift_FF_ps \
                      hold_func_SS_ps hold_shift_SS_ps slew_margin_pct capacitance_margin_pct cells_TT_mW} \t]
for {set round 1} {1} {incr round} {
  set started [clock seconds]

  # rank the cells by the power that their resize saves
  set ranked {}
  set tried 0
  dict for {name inst} $candidates {
    if {[dict exists $settled $name]} continue
    set master [$inst getMaster]
    set target [smaller $master]
    if {$target eq ""} {
      dict set settled $name 1
      continue
    }
    # Halving the drive is taken to double the cell's own delay.
    set slack [cell_slack $inst]
    set ratio [expr {[lindex [drive [$master getName]] 2] / [lindex [drive [$target getName]] 2]}]
    if {$slack - [stage_delay $inst] * ($ratio - 1.0) < $band} continue
    set group [neighbours $inst]
    set power [power_of $group]
    $inst swapMaster $target
    set saving [expr {$power - [power_of $group]}]
    $inst swapMaster $master
    incr tried
    if {$saving <= 0.0} {
      dict set settled $name 1
      continue
    }
    lappend ranked [list $name $saving $target]
  }
  set ranked [lrange [lsort -real -decreasing -index 1 $ranked] 0 [expr {$batch_size - 1}]]
  puts "Round $round: [llength $ranked] resizes ranked of $tried tried, [expr {[clock seconds] - $started}] s"

  # record the endpoints already under the band or the floor
  set low_before {}
  foreach scene $setup_scenes {
    dict for {name slack} [endpoint_slacks $scene max $band] {
      dict set low_before $scene,max,$name $slack
    }
  }
  foreach scene $hold_scenes {
    dict for {name slack} [endpoint_slacks $scene min $hold_floor] {
      dict set low_before $scene,min,$name $slack
    }
  }

  # record both slacks at every pin that the batch touches
  # These are the outputs of the resized cells, of the cells that drive them and of the cells that
  # they drive, outside the clock network. Endpoint slack alone can hide a path that falls under
  # the band behind a worse one to the same endpoint.
  set watched {}
  foreach entry $ranked {
    foreach neighbour [neighbours [dict get $candidates [lindex $entry 0]]] {
      if {[dict exists $clock_cells [$neighbour getName]]} continue
      foreach output [$neighbour getITerms] {
        if {![$output isOutputSignal] || [dict exists $watched $output]} continue
        set pin [sta::db_to_sta_pin $output]
        set late [get_property $pin slack_max]
        set early [get_property $pin slack_min]
        if {[string is double -strict $late] && [string is double -strict $early]} {
          dict set watched $output [list $late $early]
        }
      }
    }
  }

  # resize the batch
  set swapped {}
  foreach entry $ranked {
    lassign $entry name saving target
    set inst [dict get $candidates $name]
    set old [$inst getMaster]
    $inst swapMaster $target
    dict set swapped $name [list $inst $old $saving]
  }

  # take back the resizes on paths that break the band or the floor
  set undone 0
  for {set pass 1} {$pass <= 100} {incr pass} {
    set failing {}
    foreach {scenes_checked side limit} [list $setup_scenes max $band $hold_scenes min $hold_floor] {
      foreach scene $scenes_checked {
        foreach end [sta::find_timing_paths -path_delay $side -scenes [list $scene] -group_path_count 1000000 \
                       -endpoint_path_count 1 -slack_max $limit] {
          set name [sta::get_full_name [$end pin]]
          set slack [ps [$end slack]]
          if {[dict exists $low_before $scene,$side,$name] && $slack >= [dict get $low_before $scene,$side,$name] - 0.01} continue
          lappend failing $end
        }
      }
    }
    dict for {iterm recorded} $watched {
      set pin [sta::db_to_sta_pin $iterm]
      lassign $recorded late early
      if {[get_property $pin slack_max] < min($band, $late) - 0.01} {
        lappend failing [lindex [sta::find_timing_paths -path_delay max -through [list $pin] -group_path_count 1 -endpoint_path_count 1] 0]
      }
      if {[get_property $pin slack_min] < min($hold_floor, $early) - 0.01} {
        lappend failing [lindex [sta::find_timing_paths -path_delay min -through [list $pin] -group_path_count 1 -endpoint_path_count 1] 0]
      }
    }
    set failing [lsearch -all -inline -not -exact $failing ""]
    if {![llength $failing]} break
    set names {}
    foreach end $failing {
      lappend names {*}[swapped_on_path $end]
    }
    if {![llength $names] || $pass == 100} {
      puts "Round $round: [llength $failing] paths break the band or floor with no resize on them; taking back the round"
      foreach end [lrange $failing 0 9] {
        puts [format "  %s %.2f ps, from %s" [sta::get_full_name [$end pin]] [ps [$end slack]] [sta::get_full_name [[$end path] pin]]]
      }
      set names [dict keys $swapped]
    }
    incr undone [undo [lsort -unique $names]]
  }

  # take back the resizes at pins that break the slew or capacitance band
  foreach kind {slew capacitance} floor [list $slew_floor $capacitance_floor] {
    while {[dict size $swapped]} {
      lassign [limit_margin $kind] ratio pin
      if {$ratio >= $floor} break
      set names [swapped_near_pin $pin]
      if {![llength $names]} {
        set names [dict keys $swapped]
      }
      incr undone [undo $names]
    }
  }

  # log the round
  set saving 0.0
  dict for {name entry} $swapped {
    lassign $entry inst old estimate
    if {![dict exists $original $name]} {
      dict set original $name $old
    }
    set saving [expr {$saving + $estimate}]
  }
  set state [status "Round $round"]
  puts [format "Round %d: %d resized, %d taken back, %.1f uW saved by the estimate, %d s" $round [dict size $swapped] $undone \
          [expr {$saving * 1e6}] [expr {[clock seconds] - $started}]]
  puts $rounds [join [list $round [dict size $swapped] $undone [format %.2f [expr {$saving * 1e6}]] \
                        {*}[lmap value [dict values $state] {format %.4f $value}]] \t]
  flush $rounds
  if {![dict size $swapped] && !$undone} break
}
close $rounds

# list the resized cells
set resized {}
dict for {name old} $original {
  set inst [dict get $candidates $name]
  if {[$inst getMaster] ne $old} {
    dict set resized $name [list $inst $old [$inst getMaster]]
  }
}
proc changes {} {
  set counts {}
  dict for {name entry} $::resized {
    lassign $entry inst old new
    dict incr counts [regsub -all {_ASAP7_75t_\S+} "[$old getName] to [$new getName]" {}]
  }
  lsort -stride 2 -index 1 -integer -decreasing $counts
}
puts "Resized: [dict size $resized] cells"
foreach {change count} [changes] {
  puts "  $change: $count"
}
set predicted [status "After resizing, on sign-off's wires"]
puts [format "Standard-cell power at TT, workload's activity: %.4f mW before, %.4f mW after resizing on sign-off's wires (%.4f mW less)" \
        [dict get $before power] [dict get $predicted power] [expr {[dict get $before power] - [dict get $predicted power]}]]

# put the closed masters back for the router's session
set places {}
dict for {name entry} $resized {
  lassign $entry inst old new
  $inst swapMaster $old
  dict set places $name [$inst getLocation]
}

# record every signal net's wire, to find the nets that the router changes
# A wire is known by its length, its size in the database and its bounding box.
proc wires {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set found [$net getName] ""
    } else {
      set box [$wire getBBox]
      dict set found [$net getName] [list [$wire getLength] [$wire length] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $found
}
set wires_before [wires]

# take the flow's routing layers and global-route capacity
source $::env(FASTROUTE_TCL)

# reroute: sets cells to new masters in the router's session, legalizes them alone, routes their
# nets again and fills the gaps
# A new master keeps the cell's lower left corner, which a cell turned by 180 degrees would
# otherwise move by the change in width. A cell that shrinks stays where it is and leaves a gap for
# new fill. Only fill within two um of a cell that grows goes, so the rest keeps its names and places.
set fill_removed {}
# legalize the cells given, with every other cell locked
proc legalize {places} {
  set block [ord::get_db_block]
  set status {}
  foreach inst [$block getInsts] {
    if {[dict exists $places $inst]} continue
    dict set status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  dict for {inst value} $status {
    $inst setPlacementStatus $value
  }
}

set home {}
proc reroute {changes prefix} {
  set block [ord::get_db_block]
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      dict lappend rows [[$inst getBBox] yMin] $inst
    }
  }
  set reach [expr {2 * [$block getDbUnitsPerMicron]}]
  set removed {}
  foreach change $changes {
    lassign $change inst master
    set box [$inst getBBox]
    if {[$master getWidth] <= [[$inst getMaster] getWidth] || ![dict exists $rows [$box yMin]]} continue
    foreach filler [dict get $rows [$box yMin]] {
      set other [$filler getBBox]
      if {[$other xMax] > [$box xMin] - $reach && [$other xMin] < [$box xMax] + $reach} {
        dict set removed [$filler getName] $filler
      }
    }
  }
  dict for {name filler} $removed {
    odb::dbInst_destroy $filler
    dict set ::fill_removed $name 1
  }

  global_route -start_incremental

  # A cell goes back to the place that it had in the closed database, so that a resize taken back
  # also takes back the legalizer's move.
  set places {}
  foreach change $changes {
    lassign $change inst master
    set name [$inst getName]
    if {![dict exists $::home $name]} {
      dict set ::home $name [$inst getLocation]
    }
    set place [dict get $::home $name]
    $inst swapMaster $master
    $inst setLocation {*}$place
    dict set places $inst $place
  }
  legalize $places

  # Take back a resize that the legalizer moved further than the fill cells' reach, since the
  # router would stretch its nets by as much; the cell returns to its place with its old master.
  upvar #0 resized resized
  set far {}
  dict for {inst place} $places {
    set name [$inst getName]
    if {![dict exists $resized $name]} continue
    lassign [$inst getLocation] x y
    lassign $place x0 y0
    if {abs($x - $x0) + abs($y - $y0) <= $reach} continue
    puts [format "  FAR %s: moved %.2f um by legalization, resize taken back" $name \
            [expr {double(abs($x - $x0) + abs($y - $y0)) / [$block getDbUnitsPerMicron]}]]
    $inst swapMaster [lindex [dict get $resized $name] 1]
    $inst setLocation {*}$place
    dict set far $inst $place
    dict unset resized $name
  }
  if {[dict size $far]} {
    legalize $far
  }

  set nets {}
  dict for {inst place} $places {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc [file join $::logs downsize_route_drc.rpt] -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  filler_placement -prefix $prefix $::env(FILL_CELLS)
  global_connect
  puts "Routed again: [dict size $nets] nets of [dict size $places] cells, [dict size $removed] fill cells removed beside them"
}

# route, foretell sign-off's slack, and take back the resizes on paths that would miss
# Sign-off's slack on the closed database is moved by two differences: what the Vt swaps and
# resizing change on sign-off's parasitics of the closed wires, and what routing changes between
# this session's extractions of the closed layout and of the new one, both with the new masters. No
# endpoint may fall under the margin, or under its slack before where that was already lower. The
# router can lose a ps or so on a path that resizing had brought down to the band, and it changes
# the extraction of nets beside those that it reroutes.
set changes {}
dict for {name entry} $resized {
  lappend changes [list [lindex $entry 0] [lindex $entry 2]]
}
set signoff_before {}
foreach key [dict keys $closed_signoff] {
  lassign [split $key ,_] mode corner side
  dict set signoff_before $key [signoff_slacks $mode $corner [expr {$side eq "max" ? "setup" : "hold"}] 1]
}
for {set attempt 1} {1} {incr attempt} {
  reroute $changes ECO_FILLER_${attempt}_
  read_parasitics [list [file join $::env(ECO_PARASITICS) @.spef]]
  set resized_signoff [all_slacks]
  set power_resized [lindex [cell_power] 3]
  read_parasitics [list [file join $out closed.spef]]
  set resized_own [all_slacks]
  set power_resized_own [lindex [cell_power] 3]
  set limits_own [list [lindex [limit_margin slew] 0] [lindex [limit_margin capacitance] 0]]
  extract_parasitics -ext_model_file $rules
  write_spef [file join $out resized.spef]
  read_parasitics [list [file join $out resized.spef]]
  set routed_own [all_slacks]
  set power_after [expr {$power_resized + [lindex [cell_power] 3] - $power_resized_own}]
  set swapped {}
  dict for {name entry} $resized {
    dict set swapped $name [lrange $entry 0 1]
  }
  set names {}
  set misses 0
  set foretold {}
  dict for {key closed} $closed_signoff {
    lassign [split $key ,] scene side
    set reference [dict get $signoff_before $key]
    set worst 1e6
    dict for {name session} $closed {
      foreach timing [list $resized_signoff $resized_own $routed_own] {
        if {![dict exists $timing $key $name]} {
          error "$key: endpoint $name is no longer timed"
        }
      }
      set slack [expr {[dict exists $reference $name] ? [dict get $reference $name] : $session}]
      set expected [expr {$slack + [dict get $resized_signoff $key $name] - $session \
                            + [dict get $routed_own $key $name] - [dict get $resized_own $key $name]}]
      set worst [expr {min($worst, $expected)}]
      if {$expected >= min($::env(ECO_MARGIN), $slack) - 0.01} continue
      puts [format "  MISS %s %s: %.2f ps foretold, %.2f ps at sign-off before" $key $name $expected $slack]
      incr misses
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        set pin [get_ports $name]
      }
      set end [lindex [sta::find_timing_paths -path_delay $side -scenes [list $scene] -to [list $pin] -group_path_count 1 \
                         -endpoint_path_count 1] 0]
      lappend names {*}[swapped_on_path $end]
    }
    dict set foretold $key $worst
  }
  puts [format "Attempt %d, sign-off foretold: setup func SS %.2f ps, shift SS %.2f ps; hold func FF %.2f ps, shift FF %.2f ps,\
                func SS %.2f ps, shift SS %.2f ps; %d endpoints would miss" $attempt {*}[dict values $foretold] $misses]

  # judge slew and capacitance on this session's extraction
  # It reads more load than sign-off's, so the worst margin may not fall under the band, or under
  # what this extraction reads on the closed wires with the new masters where that is lower.
  foreach kind {slew capacitance} floor [list $slew_floor $capacitance_floor] own $limits_own {
    lassign [limit_margin $kind] ratio pin
    if {$ratio >= min($floor, $own) - 0.0005} continue
    puts [format "  MISS %s at %s: %.1f%% of the limit left, %.1f%% on the closed wires" $kind $pin [expr {100 * $ratio}] [expr {100 * $own}]]
    incr misses
    lappend names {*}[swapped_near_pin $pin]
  }
  if {!$misses} break
  if {$attempt == $::env(ECO_ROUTE_ATTEMPTS)} {
    error "$misses endpoints or limits still miss after $attempt routes"
  }

  # take back the resizes that the misses point to
  if {![llength $names]} {
    error "no resize lies on the paths or at the pins of the $misses misses"
  }
  set changes {}
  foreach name [lsort -unique $names] {
    lassign [dict get $resized $name] inst old new
    lappend changes [list $inst $old]
    dict unset resized $name
  }
  puts "Attempt $attempt: [llength $changes] resizes taken back"
}
puts [format "Standard-cell power at TT, workload's activity: %.4f mW after the Vt swaps, %.4f mW foretold after resizing and routing (%.4f mW less)" \
        [dict get $before power] $power_after [expr {[dict get $before power] - $power_after}]]
puts [format "Standard-cell power at TT for the whole ECO: %.4f mW closed, %.4f mW foretold (%.4f mW less, %.2f%%)" \
        $closed_power $power_after [expr {$closed_power - $power_after}] [expr {100.0 * (1.0 - $power_after / $closed_power)}]]
status "After routing, on this session's extraction"

# check the placement, the supplies, the routing and the antennas
check_placement
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
with_output_to_variable text {detailed_route -check_only}
puts $text
if {![regexp {Number of violations = (\d+)} $text -> violations]} {
  error "the router's check printed no count of violations"
}
set antennas [check_antennas]
puts "Routing: $violations violations, $antennas nets with antenna violations, $unconnected supply pins unconnected"
if {$violations || $antennas || $unconnected} {
  error "the rerouted layout has $violations routing violations, $antennas antenna nets and $unconnected open supply pins"
}

# list the nets that the router changed
set rerouted {}
set clock_nets {}
dict for {name data} [wires] {
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $data} {
    lappend rerouted $name
    if {[dict exists $seen_nets $name]} {
      lappend clock_nets $name
    }
  }
}
puts "Rerouted: [llength $rerouted] nets, [llength $clock_nets] of them in the clock network[expr {[llength $clock_nets] ? " ([join $clock_nets {, }])" : ""}]"

# list the resized, moved and removed cells for the frozen comparison
set list [open [file join $logs resized.tsv] w]
puts $list [join {instance from to moved} \t]
set moved 0
dict for {name place} $places {
  set inst [$block findInst $name]
  set shifted [expr {[$inst getLocation] ne $place}]
  incr moved $shifted
  if {[dict exists $resized $name] || $shifted} {
    lassign [dict get $original $name] old
    puts $list [join [list $name [$old getName] [[$inst getMaster] getName] [expr {$shifted ? "yes" : "no"}]] \t]
  }
}
close $list
set list [open [file join $logs fill_removed.txt] w]
puts $list [join [lsearch -all -inline -not -glob [dict keys $fill_removed] ECO_FILLER_*] \n]
close $list
puts "Resized in the end: [dict size $resized] cells, $moved moved by legalization,\
      [llength [lsearch -all -not -glob [dict keys $fill_removed] ECO_FILLER_*]] fill cells of the closed database removed"
foreach {change count} [changes] {
  puts "  $change: $count"
}

# write the database, DEF and netlist
set results $::env(ECO_RESULTS)
write_db [file join $results 6_final.odb]
write_def [file join $results 6_final.def]
set physical {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP COVER}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [file join $results 6_final.v]
puts "Wrote the ECO database, DEF and netlist to $results, and the extractions before and after resizing to $out"
