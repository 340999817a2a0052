# Core utilization and clock trees

set platform $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(CHECK_DEF)
set utilization_max [expr {[info exists ::env(UTILIZATION_MAX)] ? $::env(UTILIZATION_MAX) : 70.0}]
set skew_max_pct [expr {[info exists ::env(SKEW_MAX_PCT)] ? $::env(SKEW_MAX_PCT) : 10.0}]
# The 5% derate on the launch and capture clock paths costs about a tenth of the insertion
# delay, and the timing budget of the specification leaves about 36 ps for it.
set insertion_max_pct [expr {[info exists ::env(INSERTION_MAX_PCT)] ? $::env(INSERTION_MAX_PCT) : 40.0}]
set failures {}
set figures {}

# read the kit, the slow corner and the layout
puts "Reading $def_file"
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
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
set routed 0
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
puts [format "Core %.2f x %.2f um, %.0f um2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
puts [format "Cells %.0f um2, taps %.0f um2, macros %.0f um2: %.1f%% of the core" \
  [dict get $area cells] [dict get $area taps] [dict get $area macros] $utilization]
lappend figures [format "utilization %.1f%%" $utilization]
if {$utilization > $utilization_max} {
  lappend failures [format "utilization %.1f%% is over %g%%" $utilization $utilization_max]
}

# Routed wires are extracted; a placed design gets the flow's estimate from placement.
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {$routed} {
  puts "Extracting the routed wires"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  puts "No routed wires: estimating them from placement"
  set ::env(PLATFORM_DIR) $platform
  source [file dirname [info script]]/../flow/scripts/parasitics.tcl
  estimate_parasitics -placement
}

# Reads the rising-edge latency and skew of a clock at its register pins.
proc clock_latency {clock} {
  sta::redirect_string_begin
  report_clock_latency -clock [get_clocks $clock] -digits 2
  set text [sta::redirect_string_end]
  set section [lindex [split [string map {"rise -> rise" \x01 "fall -> fall" \x01} $text] \x01] 1]
  if {![regexp {\n\s*([-\d.]+)\s+([-\d.]+)\s+latency\s*\n\s*([-\d.]+)\s+skew} $section -> low high skew]} {
    error "no latency reported for clock $clock:\n$text"
  }
  return [list $low $high $skew]
}

# judge each clock's tree against its period
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set period [get_property $clock period]
  lassign [clock_latency $name] low high skew
  puts [format "Clock %s (%.0f ps): insertion delay %.1f to %.1f ps, skew %.1f ps (%.1f%% of the period)" \
    $name $period $low $high $skew [expr {100.0 * $skew / $period}]]
  lappend figures [format "%s insertion %.0f ps, skew %.0f ps" $name $high $skew]
  if {$high > $period * $insertion_max_pct / 100.0} {
    lappend failures [format "%s insertion delay %.1f ps is over %g%% of its period" $name $high $insertion_max_pct]
  }
  if {$skew > $period * $skew_max_pct / 100.0} {
    lappend failures [format "%s skew %.1f ps is over %g%% of its period" $name $skew $skew_max_pct]
  }
}

if {[llength $failures]} {
  puts "FAIL core and clocks: [join $failures {; }] ([join $figures {, }])"
  exit 1
}
puts "PASS core and clocks: [join $figures {, }]"
