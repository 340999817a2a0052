# Core utilization and clock trees

set failures {}
set figures {}

# Ends the check where nothing can be measured.
proc give_up {reason} {
  puts "FAIL core and clocks: $reason"
  exit 1
}

foreach name {FLOW_HOME CHECK_DEF CHECK_SDC CHECK_SIGNOFF} {
  if {![info exists ::env($name)]} { give_up "$name is not set" }
}
set platform $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(CHECK_DEF)
set signoff_dir $::env(CHECK_SIGNOFF)
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set corner SS

# read the kit, the slow corner and the layout
# Every library group has one release at SS, the one that sign-off reads. Sign-off drops the scan
# condition from the clock gate's arc. That changes nothing in this mode, because scan_en is held
# at 0 and the gate's enable is not constant. A gate that passed no edge would leave registers
# without a clock, and the check fails on those.
puts "Reading $def_file"
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]
    if {[llength $found] != 1} {
      give_up "expected one $group $vt library at $corner, found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}
foreach macro {fakeram_256x64 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $def_file

# add up cells, taps and macros; fill and decap are left out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set area {cells 0.0 taps 0.0 macros 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} continue
  set cell_area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict set area macros [expr {[dict get $area macros] + $cell_area}]
  } elseif {[string match TAPCELL* $name]} {
    dict set area taps [expr {[dict get $area taps] + $cell_area}]
  } else {
    dict set area cells [expr {[dict get $area cells] + $cell_area}]
  }
}
set used [tcl::mathop::+ {*}[dict values $area]]
set utilization [expr {100.0 * $used / $core_area}]
set utilization_max [expr {[info exists ::env(UTILIZATION_MAX)] ? $::env(UTILIZATION_MAX) : 70.0}]
puts [format "Core %.2f x %.2f um, %.0f um2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
puts [format "Cells %.0f um2, taps %.0f um2, macros %.0f um2: %.1f%% of the core" \
  [dict get $area cells] [dict get $area taps] [dict get $area macros] $utilization]
lappend figures [format "utilization %.1f%%" $utilization]
if {$utilization > $utilization_max} {
  lappend failures [format "utilization %.1f%% is over %g%%" $utilization $utilization_max]
}

# constraints as sign-off reads them: clock driver, loads and derates
puts "Reading $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# A routed layout is timed with the parasitics that sign-off extracted from it. The timer does not
# see parasitics that extract_parasitics leaves in the database unless they pass through a SPEF,
# and without them every clock net is bare pin capacitance.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef $signoff_dir/parasitics/$corner.spef
  if {![file readable $spef]} { give_up "no sign-off parasitics at $spef" }
  puts "Reading $spef"
  set spef_file [open $spef]
  set divider /
  while {[gets $spef_file line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $spef_file
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
} else {
  puts "No routed wires: estimating them from placement"
  set ::env(PLATFORM_DIR) $platform
  source [file dirname [info script]]/../flow/scripts/parasitics.tcl
  estimate_parasitics -placement
  lappend failures "the layout is not routed, so sign-off has no parasitics for it"
}

# collect each clock's register and SRAM clock pins by active edge; clock gates are no sinks
set sinks {}
set clocks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  lappend clocks $name
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      dict set sinks [get_full_name $pin] [list $name $edge $pin]
    }
  }
}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![dict exists $sinks [get_full_name $pin]]} { lappend unclocked [get_full_name $pin] }
}
puts "[dict size $sinks] register and SRAM clock pins, [llength $unclocked] without a clock"
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] register clock pins have no clock, for example [lindex $unclocked 0]"
}

# Reads a pin's clock arrival at its active edge, early or late, in ps.
proc arrival {sink side} {
  lassign $sink clock edge pin
  set time [get_property $pin arrival_${side}_$edge]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    error "no $side arrival of $clock at [get_full_name $pin]"
  }
  return $time
}

# read sign-off's arrivals: each sink midway between early and late, in its timing facts
set signoff_midway {}
set facts $signoff_dir/timing/$mode/$corner/sta.tsv
if {$routed} {
  if {![file readable $facts]} { give_up "no sign-off timing facts at $facts" }
  puts "Reading $facts"
  set facts_file [open $facts]
  while {[gets $facts_file line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "sink"} continue
    if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 3]]} {
      give_up "unreadable sink line in $facts: $line"
    }
    dict set signoff_midway [lindex $fields 2] [expr {1000.0 * [lindex $fields 3]}]
  }
  close $facts_file
  if {![dict size $signoff_midway]} { give_up "no sink arrivals in $facts" }
}

# read sign-off's path reports: the clock arrival at each register pin that a path starts or ends at
set signoff_path {}
if {$routed} {
  foreach report {setup hold} {
    set file $signoff_dir/timing/$mode/$corner/$report.rpt
    if {![file readable $file]} { give_up "no sign-off path report at $file" }
    set report_file [open $file]
    set path_type max
    set section 0
    set clock_section 0
    while {[gets $report_file line] >= 0} {
      if {[regexp {^Path Type: (max|min)} $line -> path_type]} {
        set section 0
        set clock_section 0
      } elseif {[regexp {^\s+[-\d.]+\s+([-\d.]+)\s+clock (\S+) \((rise|fall) edge\)} $line -> edge_time clock edge]} {
        incr section
        set clock_section 1
      } elseif {$clock_section && [regexp {\s([-\d.]+)\s+([\^v])\s+(\S+)\s+\(} $line -> time mark pin]} {
        if {![dict exists $sinks $pin]} continue
        set clock_section 0
        if {[lindex [dict get $sinks $pin] 1] ne [expr {$mark eq "^" ? "rise" : "fall"}]} continue
        # Setup launches late and captures early, hold the other way round.
        set side [expr {($path_type eq "max") == ($section == 1) ? "max" : "min"}]
        dict set signoff_path "$pin $side" [expr {1000.0 * ($time - $edge_time)}]
      }
    }
    close $report_file
  }
  if {![dict size $signoff_path]} { give_up "no register clock arrival in the path reports of $mode at $corner" }
}

# compare pin by pin, with the derates of the constraints as sign-off sets them
set residual 0.0
if {$routed} {
  set missing {}
  set worst_pin ""
  set sums {}
  dict for {name time} $signoff_midway {
    if {![dict exists $sinks $name]} {
      lappend missing $name
      continue
    }
    set sink [dict get $sinks $name]
    set midway [expr {([arrival $sink min] + [arrival $sink max]) / 2.0}]
    set difference [expr {abs($midway - $time)}]
    if {$difference > $residual || $worst_pin eq ""} {
      set residual [expr {max($residual, $difference)}]
      set worst_pin $name
    }
    dict lappend sums [lindex $sink 0] [list $midway $time]
  }
  if {[llength $missing]} {
    lappend failures "[llength $missing] sign-off sinks are not clock pins here, for example [lindex $missing 0]"
  }
  dict for {clock pairs} $sums {
    set count [llength $pairs]
    puts [format "Clock %s: midway arrival at %d sinks, mean %.3f ps against sign-off's %.3f ps" $clock $count \
      [expr {[tcl::mathop::+ {*}[lmap pair $pairs { lindex $pair 0 }]] / $count}] \
      [expr {[tcl::mathop::+ {*}[lmap pair $pairs { lindex $pair 1 }]] / $count}]]
  }
  puts [format "Midway arrivals at %d sinks against sign-off: largest difference %.3f ps (%s)" \
    [dict size $signoff_midway] $residual $worst_pin]

  set path_residual 0.0
  dict for {key time} $signoff_path {
    lassign $key name side
    set difference [expr {abs([arrival [dict get $sinks $name] $side] - $time)}]
    set path_residual [expr {max($path_residual, $difference)}]
  }
  puts [format "Early and late arrivals at %d pins of sign-off's path reports: largest difference %.3f ps" \
    [dict size $signoff_path] $path_residual]
  set residual [expr {max($residual, $path_residual)}]
}

# read the underated late arrival at every sink
unset_timing_derate
set latencies {}
dict for {name sink} $sinks {
  dict lappend latencies [lindex $sink 0] [list [arrival $sink max] $name]
}

# judge each clock's tree against its period; the difference from sign-off is added, never subtracted
set skew_max_pct [expr {[info exists ::env(SKEW_MAX_PCT)] ? $::env(SKEW_MAX_PCT) : 10.0}]
set insertion_max_pct [expr {[info exists ::env(INSERTION_MAX_PCT)] ? $::env(INSERTION_MAX_PCT) : 40.0}]
foreach name $clocks {
  set period [get_property [get_clocks $name] period]
  # CHECK_PERIOD judges the core clock's tree against another period without timing it again.
  if {$name eq "clk" && [info exists ::env(CHECK_PERIOD)]} {
    set period $::env(CHECK_PERIOD)
  }
  if {![dict exists $latencies $name]} {
    lappend failures "$name reaches no register"
    continue
  }
  set sorted [lsort -real -index 0 [dict get $latencies $name]]
  lassign [lindex $sorted 0] low low_pin
  lassign [lindex $sorted end] high high_pin
  set insertion [expr {$high + $residual}]
  set skew [expr {$high - $low + $residual}]
  set insertion_max [expr {$period * $insertion_max_pct / 100.0}]
  set skew_max [expr {$period * $skew_max_pct / 100.0}]
  puts [format "Clock %s (%g ps): underated latency %.1f ps (%s) to %.1f ps (%s) at %d pins" \
    $name $period $low $low_pin $high $high_pin [llength $sorted]]
  puts [format "Clock %s: insertion delay %.1f ps against %.1f ps, skew %.1f ps against %.1f ps, with %.3f ps added" \
    $name $insertion $insertion_max $skew $skew_max $residual]
  lappend figures [format "%s insertion %.1f ps, skew %.1f ps" $name $insertion $skew]
  if {$insertion > $insertion_max} {
    lappend failures [format "%s insertion delay %.1f ps is over %g%% of %g ps" $name $insertion $insertion_max_pct $period]
  }
  if {$skew > $skew_max} {
    lappend failures [format "%s skew %.1f ps is over %g%% of %g ps" $name $skew $skew_max_pct $period]
  }
}
lappend figures [format "%.3f ps from sign-off" $residual]

if {[llength $failures]} {
  puts "FAIL core and clocks: [join $failures {; }] ([join $figures {, }])"
  exit 1
}
puts "PASS core and clocks: [join $figures {, }]"
