# Leakage recovery by Vt swap

set results $::env(ECO_RESULTS)
set logs $::env(ECO_LOGS)
set batch_size $::env(ECO_BATCH)
set slew_band $::env(ECO_SLEW_BAND)
set capacitance_band $::env(ECO_CAPACITANCE_BAND)

# read the closed database and its sign-off parasitics
set libraries [split [string trim [read [open $::env(ECO_LIBRARIES)]]] \n]
foreach library $libraries {
  read_liberty $library
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set db [ord::get_db]
read_spef -name SS $::env(ECO_SPEF)

# time both modes at SS
# Port budgets count from the mean clock arrival, which the SDC reads from the built tree.
set ::clock_tree_built 1
read_sdc -mode func $::env(ECO_FUNC_SDC)
define_scene func_SS -mode func -liberty $libraries -spef SS
read_sdc -mode shift $::env(ECO_SHIFT_SDC)
define_scene shift_SS -mode shift -liberty $libraries -spef SS
set scenes {func_SS shift_SS}

proc ps {seconds} {
  expr {$seconds * 1e12}
}

# endpoint_slacks: {endpoint slack_ps} of every endpoint of a scene under the limit
proc endpoint_slacks {scene {limit 1e6}} {
  set slacks {}
  foreach end [sta::find_timing_paths -path_delay max -scenes [list $scene] -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max $limit] {
    set name [sta::get_full_name [$end pin]]
    set slack [ps [$end slack]]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  return $slacks
}

proc worst_setup {scene} {
  set end [lindex [sta::find_timing_paths -path_delay max -scenes [list $scene] -group_path_count 1 -sort_by_slack] 0]
  ps [$end slack]
}

# leakage: standard cells and total, in mW
proc leakage {scene} {
  with_output_to_variable text {report_power -scene $scene -digits 5}
  set cells 0.0
  foreach line [split $text \n] {
    if {[regexp {^(Sequential|Combinational|Clock)\s+\S+\s+\S+\s+(\S+)} $line -> group watts]} {
      set cells [expr {$cells + $watts * 1e3}]
    }
    if {[regexp {^Total\s+\S+\s+\S+\s+(\S+)} $line -> watts]} {
      set total [expr {$watts * 1e3}]
    }
  }
  list $cells $total
}

# Vt flavour of a master: R, L, SL or nothing
proc flavour {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    return $vt
  }
  return ""
}

proc twin {master vt} {
  regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] _ASAP7_75t_$vt name
  [ord::get_db] findMaster $name
}

# compare with sign-off on the closed database
# Only endpoints where this session reads more slack than sign-off can hide a miss, so the band is
# twice the largest such difference plus a margin.
set optimism 0.0
foreach scene $scenes mode {func shift} {
  set reference {}
  set file [open [file join $::env(ECO_SIGNOFF_TIMING) $mode SS sta.tsv]]
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[lrange $fields 0 2] eq {slack max setup}} {
      set name [lindex $fields 5]
      set slack [expr {[lindex $fields 4] * 1e3}]
      if {![dict exists $reference $name] || $slack < [dict get $reference $name]} {
        dict set reference $name $slack
      }
    }
  }
  close $file
  set ours [endpoint_slacks $scene]
  set compared 0
  set low 0.0
  set high 0.0
  set sum 0.0
  dict for {name slack} $ours {
    if {![dict exists $reference $name]} continue
    set difference [expr {$slack - [dict get $reference $name]}]
    set low [expr {min($low, $difference)}]
    set high [expr {max($high, $difference)}]
    set sum [expr {$sum + $difference}]
    incr compared
  }
  if {$compared < 0.9 * [dict size $reference]} {
    error "$scene: only $compared of [dict size $reference] sign-off endpoints were found in this session"
  }
  set worst_reference [tcl::mathfunc::min {*}[dict values $reference]]
  puts [format "%s against sign-off: %d endpoints, worst setup %.2f ps here and %.2f ps there, difference from %.2f to %+.2f ps, mean %+.2f ps" \
          $scene $compared [worst_setup $scene] $worst_reference $low $high [expr {$sum / $compared}]]
  set optimism [expr {max($optimism, $high)}]
}
if {$optimism > 10.0} {
  error "this session reads up to $optimism ps more setup slack than sign-off, too far to judge swaps"
}
set band [expr {2.0 * $optimism + $::env(ECO_MARGIN)}]
puts [format "Setup band: %.2f ps (twice %.2f ps of optimism against sign-off, plus %s ps)" $band $optimism $::env(ECO_MARGIN)]

# find the clock network
# Every cell that a clock reaches is part of it, clock gates, muxes and the registers themselves
# included, since a register of another flavour loads its clock net differently.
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
# A register counts when its D pin is reached from an input port, or its output reaches an output
# port, through buffers and inverters alone (the flops have only QN).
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
  expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}

set port_cells {}
set port_registers 0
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
        if {![dict exists $port_cells [$inst getName]]} {
          incr port_registers
        }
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
puts "Port registers: $port_registers, with [expr {[dict size $port_cells] - $port_registers}] buffers and inverters between them and the ports"

# list the candidates
# Macros, taps, fill and tie cells have other master types; only logic cells of L or SL flavour
# with a twin of the same footprint are swapped.
set candidates {}
set kept {clock 0 port 0 other 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set vt [flavour $master]
  if {[$master getType] ne "CORE" || $vt ni {L SL}} continue
  set name [$inst getName]
  if {[dict exists $clock_cells $name]} {
    dict incr kept clock
    continue
  }
  if {[dict exists $port_cells $name]} {
    dict incr kept port
    continue
  }
  set rvt [twin $master R]
  if {$rvt eq "NULL" || [$inst isDoNotTouch] || [$rvt getWidth] != [$master getWidth]} {
    dict incr kept other
    continue
  }
  dict set candidates $name $inst
}
puts "Candidates: [dict size $candidates] L and SL cells; left as they are: [dict get $kept clock] in the clock network,\
      [dict get $kept port] at ports, [dict get $kept other] without an RVT twin"

# count the cells and area of each flavour
proc vt_mix {} {
  set counts {R 0 L 0 SL 0}
  set areas {R 0.0 L 0.0 SL 0.0}
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set vt [flavour $master]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP BLOCK} || $vt eq ""} continue
    dict incr counts $vt
    dict set areas $vt [expr {[dict get $areas $vt] + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set area [tcl::mathop::+ {*}[dict values $areas]]
  set text {}
  foreach vt {R L SL} label {RVT LVT SLVT} {
    lappend text [format "%s %d cells %.1f%%, %.1f um2 %.1f%%" $label [dict get $counts $vt] \
                    [expr {100.0 * [dict get $counts $vt] / $total}] [dict get $areas $vt] \
                    [expr {100.0 * [dict get $areas $vt] / $area}]]
  }
  join $text "; "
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
  lassign [leakage func_SS] cells total
  set slew [expr {100 * [lindex [limit_margin slew] 0]}]
  set capacitance [expr {100 * [lindex [limit_margin capacitance] 0]}]
  puts [format "%s: setup func SS %.2f ps, shift SS %.2f ps; slew margin %.1f%%, capacitance margin %.1f%% of limit; leakage SS %.4f mW in cells, %.4f mW in all" \
          $label [worst_setup func_SS] [worst_setup shift_SS] $slew $capacitance $cells $total]
  list [worst_setup func_SS] [worst_setup shift_SS] $slew $capacitance $cells $total
}

puts "Vt mix before: [vt_mix]"
set before [status "Closed database"]
set slew_floor [expr {min($slew_band, [lindex $before 2] / 100)}]
set capacitance_floor [expr {min($capacitance_band, [lindex $before 3] / 100)}]

# delay cost of each swap, as a share of the cell's own delay
# The shares come from the SS Liberty tables (RVT about 1.55 times SLVT, LVT 1.2 times), with room
# for the slower edge that the next stage sees.
set costs {SL,R 0.75 SL,L 0.3 L,R 0.4}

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

# undo: puts instances back on their masters from before the round
# An SLVT cell that failed as RVT may still try LVT in a later round.
proc undo {names} {
  upvar #0 swapped swapped
  set count 0
  foreach name $names {
    if {![dict exists $swapped $name]} continue
    lassign [dict get $swapped $name] inst old new
    $inst swapMaster $old
    dict unset swapped $name
    if {!([flavour $old] eq "SL" && $new eq "R")} {
      dict set ::settled $name 1
    }
    incr count
  }
  return $count
}

# the swap of this round on a path that costs most delay, or else one on a cell that loads its
# nets, or else one in the fan-in of its cells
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

  # A cell's output slew is the worst over all its inputs, so a swap in the cone of a side
  # input slows the path too.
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
  return [costliest [lsort -unique $found]]
}

# the swap of most delay cost among names
proc costliest {names} {
  upvar #0 swapped swapped
  set best ""
  set most -1.0
  foreach name $names {
    set cost [lindex [dict get $swapped $name] 4]
    if {$cost > $most} {
      set best $name
      set most $cost
    }
  }
  return $best
}

# instances swapped in this round at a pin's cell or driving its net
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

# swap in rounds
# Each round takes the cells of most slack first. Where an endpoint ends under the band, or under
# its slack before the round where that was already lower, the swap on its path that costs most
# is taken back, and the paths are timed again until none fails.
set rounds [open [file join $logs rounds.tsv] w]
puts $rounds [join {round swapped SL_to_R SL_to_L L_to_R undone setup_func_SS_ps setup_shift_SS_ps slew_margin_pct capacitance_margin_pct leakage_cells_SS_mW leakage_total_SS_mW} \t]
set swap_log [open [file join $logs swaps.tsv] w]
puts $swap_log [join {round instance from to slack_ps} \t]
set settled {}
set tried_rvt {}
set totals {SL,R 0 SL,L 0 L,R 0}
for {set round 1} {1} {incr round} {
  set started [clock seconds]

  # rank the cells by slack
  set ranked {}
  dict for {name inst} $candidates {
    if {[dict exists $settled $name]} continue
    set master [$inst getMaster]
    set vt [flavour $master]
    if {$vt eq "R"} continue
    set slack [cell_slack $inst]
    if {$slack < $band} {
      continue
    }
    set delay [stage_delay $inst]
    set target ""
    if {![dict exists $tried_rvt $name] && $slack - [dict get $costs $vt,R] * $delay >= $band} {
      set target R
    } elseif {$vt eq "SL" && $slack - [dict get $costs SL,L] * $delay >= $band} {
      set target L
    }
    if {$target ne ""} {
      lappend ranked [list $name $slack $target [expr {[dict get $costs $vt,$target] * $delay}]]
    }
  }
  set ranked [lrange [lsort -real -decreasing -index 1 $ranked] 0 [expr {$batch_size - 1}]]

  # record the endpoints already under the band
  set low_before {}
  foreach scene $scenes {
    dict for {name slack} [endpoint_slacks $scene $band] {
      dict set low_before $scene,$name $slack
    }
  }

  # record the slack at every pin that the batch touches
  # These are the outputs of the swapped cells, of the cells that drive them and of the cells that
  # they drive, outside the clock network. Endpoint slack alone can hide a path that falls under
  # the band behind a worse one to the same endpoint.
  set watched {}
  foreach entry $ranked {
    set inst [dict get $candidates [lindex $entry 0]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach neighbour [$net getITerms] {
        if {[dict exists $clock_cells [[$neighbour getInst] getName]]} continue
        foreach output [[$neighbour getInst] getITerms] {
          if {![$output isOutputSignal] || [dict exists $watched $output]} continue
          set slack [get_property [sta::db_to_sta_pin $output] slack_max]
          if {[string is double -strict $slack]} {
            dict set watched $output $slack
          }
        }
      }
    }
  }

  # swap the batch
  set swapped {}
  foreach entry $ranked {
    lassign $entry name slack target cost
    set inst [dict get $candidates $name]
    set old [$inst getMaster]
    $inst swapMaster [twin $old $target]
    dict set swapped $name [list $inst $old $target $slack $cost]
    if {$target eq "R"} {
      dict set tried_rvt $name 1
    }
  }

  # take back the swaps on paths that break the band
  set undone 0
  for {set pass 1} {$pass <= 100} {incr pass} {
    set failing {}
    foreach scene $scenes {
      foreach end [sta::find_timing_paths -path_delay max -scenes [list $scene] -group_path_count 1000000 \
                     -endpoint_path_count 1 -slack_max $band] {
        set name [sta::get_full_name [$end pin]]
        set slack [ps [$end slack]]
        if {[dict exists $low_before $scene,$name] && $slack >= [dict get $low_before $scene,$name] - 0.01} continue
        lappend failing $end
      }
    }
    dict for {iterm recorded} $watched {
      set pin [sta::db_to_sta_pin $iterm]
      if {[get_property $pin slack_max] >= min($band, $recorded) - 0.01} continue
      set end [lindex [sta::find_timing_paths -path_delay max -through [list $pin] -group_path_count 1 \
                         -endpoint_path_count 1] 0]
      if {$end ne ""} {
        lappend failing $end
      }
    }
    if {![llength $failing]} break
    set names {}
    foreach end $failing {
      set name [swapped_on_path $end]
      if {$name ne ""} {
        lappend names $name
      }
    }
    if {![llength $names] || $pass == 100} {
      puts "Round $round: [llength $failing] paths under the band with no swap on them; taking back the round"
      foreach end [lrange $failing 0 9] {
        puts [format "  %s %.2f ps, from %s" [sta::get_full_name [$end pin]] [ps [$end slack]] [sta::get_full_name [[$end path] pin]]]
      }
      set names [dict keys $swapped]
    }
    incr undone [undo [lsort -unique $names]]
  }

  # take back the swaps at pins that break the slew or capacitance band
  foreach kind {slew capacitance} floor [list $slew_floor $capacitance_floor] {
    while {[dict size $swapped]} {
      lassign [limit_margin $kind] ratio pin
      if {$ratio >= $floor} break
      set names [swapped_at_pin $pin]
      if {![llength $names]} {
        set names [dict keys $swapped]
      }
      incr undone [undo $names]
    }
  }

  # log the round
  set counts {SL,R 0 SL,L 0 L,R 0}
  dict for {name entry} $swapped {
    lassign $entry inst old target slack cost
    set change [flavour $old],$target
    dict incr counts $change
    dict incr totals $change
    dict set settled $name 1
    puts $swap_log [join [list $round $name [$old getName] [[$inst getMaster] getName] [format %.2f $slack]] \t]
  }
  set state [status "Round $round"]
  puts [format "Round %d: %d swapped (SL to R %d, SL to L %d, L to R %d), %d taken back, %d s" $round [dict size $swapped] \
          [dict get $counts SL,R] [dict get $counts SL,L] [dict get $counts L,R] $undone [expr {[clock seconds] - $started}]]
  puts $rounds [join [list $round [dict size $swapped] [dict get $counts SL,R] [dict get $counts SL,L] [dict get $counts L,R] $undone \
                        {*}[lmap value $state {format %.4f $value}]] \t]
  flush $rounds
  flush $swap_log
  if {![dict size $swapped] && !$undone} break
}
close $rounds
close $swap_log

# summary
puts [format "Swapped: SL to R %d, SL to L %d, L to R %d" [dict get $totals SL,R] [dict get $totals SL,L] [dict get $totals L,R]]
puts "Vt mix after: [vt_mix]"
set after [status "After the ECO"]
puts [format "Leakage SS in cells: %.4f mW before, %.4f mW after (%.1f%% less)" [lindex $before 4] [lindex $after 4] \
        [expr {100.0 * (1.0 - [lindex $after 4] / [lindex $before 4])}]]
if {[lindex $after 0] < min($band, [lindex $before 0]) - 0.01 || [lindex $after 1] < min($band, [lindex $before 1]) - 0.01} {
  error "worst setup slack fell under the band"
}

# write the database, DEF and netlist
write_db [file join $results 6_final.odb]
write_def [file join $results 6_final.def]
set physical {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master getType] eq "COVER"} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [file join $results 6_final.v]
puts "Wrote the ECO database, DEF and netlist to $results"
