# Functional ECO of the non-finite flags

set started [clock seconds]
set results $::env(NONFINITE_RESULTS)
set logs $::env(NONFINITE_LOGS)
file mkdir $results $logs

# read the released database and the libraries of both corners
set ss_libraries [split [string trim [read [open $::env(NONFINITE_SS_LIBRARIES)]]] \n]
set ff_libraries [split [string trim [read [open $::env(NONFINITE_FF_LIBRARIES)]]] \n]
foreach library [concat $ss_libraries $ff_libraries] {
  read_liberty $library
}
read_db $::env(NONFINITE_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# time both modes at SS and FF
# Port budgets count from the mean clock arrival, which the SDC reads from the built tree.
set ::clock_tree_built 1
read_sdc -mode func $::env(NONFINITE_FUNC_SDC)
read_sdc -mode shift $::env(NONFINITE_SHIFT_SDC)
define_scene func_SS -mode func -liberty $ss_libraries

# With NONFINITE_ARRIVALS, write the latest arrival and the setup slack at the driver of every net of
# the released database, timed at SS in func on sign-off's parasitics, and stop: the patch planner
# takes a value from the net that has slack to spare, and the earliest of those.
if {[info exists ::env(NONFINITE_ARRIVALS)]} {
  read_spef $::env(NONFINITE_RELEASED_SPEF)
  set file [open $::env(NONFINITE_ARRIVALS) w]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set pin [sta::db_to_sta_pin $iterm]
      set arrival [get_property $pin arrival_max]
      set slack [get_property $pin slack_max]
      if {[string is double -strict $arrival]} {
        if {![string is double -strict $slack]} {
          set slack 1e6
        }
        puts $file "[$net getName]\t[format %.1f $arrival]\t[format %.1f $slack]"
      }
    }
  }
  close $file
  puts "Wrote the arrivals of the released database to $::env(NONFINITE_ARRIVALS)"
  exit
}

define_scene shift_SS -mode shift -liberty $ss_libraries
define_scene func_FF -mode func -liberty $ff_libraries
define_scene shift_FF -mode shift -liberty $ff_libraries
set scenes {func_SS shift_SS func_FF shift_FF}
source $::env(NONFINITE_PARASITICS)
set_dont_use $::env(NONFINITE_DONT_USE)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(NONFINITE_LAYER_ADJUSTMENT)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_placement_padding -global -left $::env(NONFINITE_PADDING) -right $::env(NONFINITE_PADDING)

proc ps {seconds} {
  expr {$seconds * 1e12}
}


proc worst {scene side} {
  set end [lindex [sta::find_timing_paths -path_delay $side -scenes [list $scene] -group_path_count 1 -sort_by_slack] 0]
  ps [$end slack]
}

proc figures {label} {
  set text "$label:"
  set values {}
  foreach scene $::scenes {
    set setup [worst $scene max]
    set hold [worst $scene min]
    append text [format " %s setup %.2f hold %.2f;" $scene $setup $hold]
    lappend values $setup $hold
  }
  puts $text
  return $values
}

# endpoint_slacks: {endpoint {slack_ps instance}} of every endpoint of a scene and side under the limit,
# with the instance as the database names it (empty for a port)
proc endpoint_slacks {scene side {limit 1e6}} {
  set slacks {}
  foreach end [sta::find_timing_paths -path_delay $side -scenes [list $scene] -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max $limit] {
    set pin [$end pin]
    set name [sta::get_full_name $pin]
    set slack [ps [$end slack]]
    set inst ""
    if {![$pin is_top_level_port]} {
      set inst [[sta::sta_to_db_inst [$pin instance]] getName]
    }
    if {![dict exists $slacks $name] || $slack < [lindex [dict get $slacks $name] 0]} {
      dict set slacks $name [list $slack $inst]
    }
  }
  return $slacks
}

proc extract {} {
  extract_parasitics -ext_model_file $::env(NONFINITE_RULES) -for_timing
}

# Hold the wires of the leaf nets that new flops are grafted onto (with NONFINITE_HOLD_WIRES, of
# every clock net that has a wire) while the global and the detailed router work: each such net
# becomes a special net whose shapes are its wire's shapes, and its wire is set aside, so that
# neither router can rip it up or move it. Afterwards each net gets its own wire back and is a
# clock net again. Signal nets stay free, since the new cells' pins need room that only moving them
# gives. A held net loses its non-default spacing to new wires while it is held.
proc hold_wires {} {
  set held {}
  set shape [odb::dbShape]
  set itr [odb::dbWireShapeItr]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} continue
    if {!$::env(NONFINITE_HOLD_WIRES) && ![dict exists $::graft_leaves [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire]
  }
  return $held
}

proc release_wires {held} {
  foreach entry $held {
    lassign $entry net wire
    $net destroySWires
    $net clearSpecial
    $wire attach $net
  }
}

# global_route_end: ends an incremental global route with the wires held
proc global_route_end {} {
  set held [hold_wires]
  puts "Holding the wires of [llength $held] clock nets while the global router works"
  global_route -end_incremental
  release_wires $held
}

# count the loads on the protected nets
proc protected_loads {nets} {
  set count 0
  foreach name $nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "protected net $name is missing"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr count
      }
    }
  }
  return $count
}

# clock_arrivals: {pin {late early}} of every register and SRAM clock pin, in the constraints' unit
# (ps): the latest rise arrival over the scenes (SS) and the earliest (FF)
proc clock_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {[string is double -strict $late] && [string is double -strict $early]} {
      dict set arrivals [get_full_name $pin] [list $late $early]
    }
  }
  return $arrivals
}

# time the released database on its own extraction, for the comparison at the end
extract
set released_figures [figures "Released database, own extraction"]
set released_clocks [clock_arrivals]
puts "Released database: [dict size $released_clocks] register and SRAM clock pins"
set released_ends {}
foreach scene $scenes {
  foreach side {max min} {
    dict set released_ends $scene,$side [endpoint_slacks $scene $side 50]
  }
}

# read the patch
set patch_cells {}
set patch_nets {}
set connections {}
set rewires {}
set removals {}
set protected {}
set leaf_choices {}
set file [open $::env(NONFINITE_PATCH)]
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    cell { lappend patch_cells [lrange $fields 1 end] }
    net { lappend patch_nets [lindex $fields 1] }
    connect { lappend connections [lrange $fields 1 end] }
    rewire { lappend rewires [lrange $fields 1 end] }
    remove { lappend removals [lindex $fields 1] }
    protect { lappend protected [lindex $fields 1] }
    leaves { dict set leaf_choices [lindex $fields 1] [lrange $fields 2 end] }
    default { error "unknown patch line: $line" }
  }
}
close $file
set protected_before [protected_loads $protected]

# record the released slack at the drivers of the nets that the patch gives new loads
set reused_slack {}
foreach entry $connections {
  set net [$block findNet [lindex $entry 2]]
  if {$net eq "NULL" || [dict exists $reused_slack [$net getName]]} continue
  set slack 1e6
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set value [get_property [sta::db_to_sta_pin $iterm] slack_max]
      if {[string is double -strict $value]} {
        set slack [expr {min($slack, $value)}]
      }
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  dict set reused_slack [$net getName] [list $slack $loads]
}
puts "Patch: [llength $patch_cells] cells, [llength $patch_nets] nets, [llength $connections] connections,\
      [llength $rewires] pins moved, [llength $removals] cells to sweep"

# record every net's name, and every instance's place, status and master
set released_nets {}
foreach net [$block getNets] {
  dict set released_nets [$net getName] 1
}
set places {}
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getPlacementStatus] [$inst getOrient] [$master getName]]
  if {[$master isFiller]} {
    dict set fillers [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
}

global_route -start_incremental

# Remove the fillers so that the new cells find room. Those that no new cell overlaps are put back
# under their own names after placement, so that only the fill around new cells changes.
remove_fillers

# create the new cells and nets
set touched {}
foreach entry $patch_cells {
  lassign $entry name master_name x y
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "could not create $name"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
foreach name $patch_nets {
  if {[odb::dbNet_create $block $name] eq "NULL"} {
    error "could not create net $name"
  }
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc find_iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on $inst_name"
  }
  return $iterm
}

# connect the new cells
# A new flop's clock pin is not counted as a change of its first leaf net yet, since the leaf choice
# below may move it to another leaf: only the leaf that keeps it is rerouted.
foreach entry $connections {
  lassign $entry inst_name pin net_name
  [find_iterm $inst_name $pin] connect [find_net $net_name]
  if {$pin eq "CLK" && [dict exists $leaf_choices $inst_name]} continue
  dict set touched $net_name 1
}

# move the pins of changed endpoints and scan neighbours to their new nets
foreach entry $rewires {
  lassign $entry inst_name pin old_name new_name
  set iterm [find_iterm $inst_name $pin]
  set old [$iterm getNet]
  if {$old eq "NULL" || [$old getName] ne $old_name} {
    error "$inst_name $pin is not on $old_name as the patch expects"
  }
  $iterm disconnect
  $iterm connect [find_net $new_name]
  dict set touched $old_name 1
  dict set touched $new_name 1
}

# sweep the cells that the patch names, and nets left without pins
set swept_nets 0
foreach name $removals {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name to sweep"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr swept_nets
  }
}

# check that the patch left no pin of a new cell open and no net without a driver
foreach entry $patch_cells {
  set inst [$block findInst [lindex $entry 0]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      if {[$iterm isInputSignal]} {
        error "[$inst getName] [[$iterm getMTerm] getName] is left open"
      }
    }
  }
}
foreach name [dict keys $touched] {
  set net [find_net $name]
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    error "net $name has $drivers drivers after the patch"
  }
}

# Feed the new loads of a released net through a buffer of its own, placed at the net's driver, where
# the net has more loads than it had and the released paths through it have little slack or the new
# loads are many, so that those paths see one small pin more.
set anchored {}
dict for {name entry} $reused_slack {
  lassign $entry slack released_loads
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set loads {}
  set driver ""
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
    if {![$iterm isInputSignal]} continue
    incr count
    if {[dict exists $places [[$iterm getInst] getName]]} continue
    if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
    lappend loads [sta::db_to_sta_pin $iterm]
  }
  if {![llength $loads] || $driver eq "" || $count <= $released_loads} continue
  if {$slack >= $::env(NONFINITE_ISOLATE_SLACK) && [llength $loads] < 3} continue
  lassign [$driver getLocation] x y
  set buffer [insert_buffer -buffer_cell $::env(NONFINITE_BUFFER) -load_pins $loads \
                -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
                -buffer_name $::env(NONFINITE_PREFIX)isolation -net_name $::env(NONFINITE_PREFIX)net_isolation]
  set buffer [$block findInst [get_full_name $buffer]]
  dict set anchored [$buffer getName] 1
  dict set touched [[[$buffer findITerm Y] getNet] getName] 1
}
puts "Isolation: [dict size $anchored] released nets feed their new loads through a buffer of their own"

# Hang each new flop on a leaf net of its own source near by, one new flop to a leaf, since the load
# that it adds delays that leaf: the first choice (the sibling's or the nearest register's leaf) where
# the registers on it launch paths with slack to spare, else the leaf with the most, and never a leaf
# whose registers are near the released hold floor.
proc leaf_slack {net side} {
  set slack 1e6
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    set inst [$iterm getInst]
    if {![dict exists $::places [$inst getName]]} continue
    foreach pin [$inst getITerms] {
      if {$side eq "max" ? ![$pin isOutputSignal] : (![$pin isInputSignal] || [[$pin getMTerm] getName] eq "CLK")} continue
      if {[$pin getNet] eq "NULL"} continue
      set value [get_property [sta::db_to_sta_pin $pin] [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
      if {[string is double -strict $value]} {
        set slack [expr {min($slack, $value)}]
      }
    }
  }
  return $slack
}
set clock_anchor {}
set grafts {}
set graft_leaves {}
set hold_floor [expr {min([lindex $released_figures 5], [lindex $released_figures 7]) + $::env(NONFINITE_LEAF_HOLD_MARGIN)}]
set taken {}
dict for {flop_name nets} $leaf_choices {
  set best ""
  foreach name $nets {
    if {[dict exists $taken $name]} continue
    set net [find_net $name]
    if {[leaf_slack $net min] < $hold_floor} continue
    set slack [leaf_slack $net max]
    if {$name eq [lindex $nets 0] && $slack >= $::env(NONFINITE_ISOLATE_SLACK)} {
      set best $name
      break
    }
    if {$best eq "" || $slack > $best_slack} {
      set best $name
      set best_slack $slack
    }
  }
  if {$best eq ""} {
    set best [lindex $nets 0]
  }
  dict set taken $best 1
  dict set clock_anchor $flop_name $best
  set clock_pin [find_iterm $flop_name CLK]
  if {[[$clock_pin getNet] getName] ne $best} {
    $clock_pin disconnect
    $clock_pin connect [find_net $best]
  }
  if {$::env(NONFINITE_GRAFT)} {
    dict set grafts $flop_name $best
    dict set graft_leaves $best 1
  } else {
    dict set touched $best 1
  }
}

# record each new flop's clock branch and leaf net
set branches {}
set file [open [file join [file dirname $::env(NONFINITE_PATCH)] flops.tsv]]
while {[gets $file line] >= 0} {
  lassign [split $line \t] name domain source
  dict set branches $name $source
}
close $file
set file [open [file join $results new_flops.tsv] w]
dict for {name source} $branches {
  set leaf [[[find_iterm $name CLK] getNet] getName]
  puts $file "$name\t$source\t$leaf"
  puts "New flop $name: branch $source, leaf net $leaf"
}
close $file

set protected_after [protected_loads $protected]
puts "Loads on the nets of the protected input: $protected_before before, $protected_after after"
if {$protected_after != $protected_before} {
  error "the patch changed the loads of the protected input's nets ([join $protected {, }])"
}

# near_leaf: the place within the reach of the released sink of a leaf net that lies nearest to a
# wanted place, so that the flop that joins the leaf adds a short branch to it
proc near_leaf {leaf x y} {
  set block [ord::get_db_block]
  set reach [expr {$::env(NONFINITE_CLOCK_REACH) * [$block getDbUnitsPerMicron]}]
  set best ""
  foreach iterm [[$block findNet $leaf] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![dict exists $::places [$inst getName]]} continue
    set box [$inst getBBox]
    set sx [expr {([$box xMin] + [$box xMax]) / 2}]
    set sy [expr {([$box yMin] + [$box yMax]) / 2}]
    set d [expr {hypot($sx - $x, $sy - $y)}]
    if {$best eq "" || $d < [lindex $best 0]} {
      set best [list $d $sx $sy]
    }
  }
  if {$best eq ""} {
    error "leaf net $leaf has no released sink"
  }
  lassign $best d sx sy
  if {$d <= $reach} {
    return [list $x $y]
  }
  set scale [expr {$reach / $d}]
  list [expr {int($sx + ($x - $sx) * $scale)}] [expr {int($sy + ($y - $sy) * $scale)}]
}

# place_new: moves each new cell to the middle of the cells that it connects, a new flop no further
# than the reach from the nearest sink of its leaf net, then legalises them with every other cell
# locked
proc place_new {names} {
  set block [ord::get_db_block]
  set new {}
  foreach name $names {
    dict set new $name 1
  }
  foreach round {1 2 3} {
    foreach name $names {
      if {[dict exists $::anchored $name]} continue
      set inst [$block findInst $name]
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} continue
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] in {CLK SE}} continue
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst} continue
          lassign [[$other getInst] getLocation] x y
          lappend xs $x
          lappend ys $y
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend xs [$box xMin]
          lappend ys [$box yMin]
        }
      }
      if {[llength $xs]} {
        set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
        set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        if {[dict exists $::clock_anchor $name]} {
          lassign [near_leaf [dict get $::clock_anchor $name] $x $y] x y
        }
        $inst setLocation $x $y
      }
    }
  }
  detailed_placement
}

# lock_released, unlock_released: hold every released instance in place while new cells are placed
# and repaired, then give each its status back
proc lock_released {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::places $name]} continue
    if {[$inst getPlacementStatus] in {PLACED FIRM}} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_released {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::places $name]} {
      $inst setPlacementStatus [lindex [dict get $::places $name] 2]
    }
  }
}

proc new_cell_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::places [$inst getName]] && ![[$inst getMaster] isFiller]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# check_unmoved: fails if any instance of the released database changed its place or status
proc check_unmoved {label} {
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::places $name]} continue
    lassign [dict get $::places $name] x y status orient
    lassign [$inst getLocation] now_x now_y
    if {$x != $now_x || $y != $now_y || $status ne [$inst getPlacementStatus] || $orient ne [$inst getOrient]} {
      lappend moved "$name ($x $y $status $orient to $now_x $now_y [$inst getPlacementStatus] [$inst getOrient])"
    }
  }
  if {[llength $moved]} {
    error "$label: [llength $moved] released cells moved, such as [lrange $moved 0 4]"
  }
  puts "$label: no released cell moved"
}

# place the new cells
lock_released
place_new [new_cell_names]
unlock_released
check_placement
check_unmoved "Placement"

# route the changed nets globally
foreach name [dict keys $touched] {
  set net [find_net $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route_end

# estimate the new and changed nets, and take sign-off's parasitics for the rest
estimate_parasitics -global_routing
read_spef $::env(NONFINITE_SPEF)
figures "After the patch, estimated"
report_checks -path_delay max -scenes func_SS -fields {capacitance slew fanout net} -digits 1 > [file join $logs patched_setup.rpt]
report_checks -path_delay min -scenes func_FF -fields {capacitance slew fanout net} -digits 1 > [file join $logs patched_hold.rpt]

# Repair only the new cells and the nets that the patch touched: every other instance and net is
# left as it is.
set new_names {}
foreach name [new_cell_names] {
  dict set new_names $name 1
}
set kept_insts 0
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept_insts
  }
}
set kept_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set new 0
  foreach iterm [$net getITerms] {
    if {[dict exists $new_names [[$iterm getInst] getName]]} {
      set new 1
      break
    }
  }
  if {!$new} {
    $net setDoNotTouch 1
    incr kept_nets
  }
}
puts "Repair may change [dict size $new_names] cells; $kept_insts instances and $kept_nets nets are kept"

# flavour: R, L or SL of a master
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

# choose_vt: new cells start as RVT; a cell whose worst path has less than the margin goes to LVT,
# then to SLVT, one step per round
proc choose_vt {margin} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= 4} {incr round} {
    set changed 0
    foreach name [new_cell_names] {
      set inst [$block findInst $name]
      set master [$inst getMaster]
      set vt [flavour $master]
      if {$vt eq "" || $vt eq "SL" || [$master isFiller]} continue
      if {[cell_slack $inst] >= $margin} continue
      set faster [twin $master [expr {$vt eq "R" ? "L" : "SL"}]]
      if {$faster eq "NULL" || [$faster getWidth] != [$master getWidth]} continue
      $inst swapMaster $faster
      incr changed
    }
    puts "Vt round $round: $changed new cells made faster"
    if {!$changed} break
  }
}

global_route -start_incremental
lock_released
repair_design -match_cell_footprint
choose_vt $::env(NONFINITE_SETUP_MARGIN)
set late {}
foreach name [new_cell_names] {
  if {[cell_slack [$block findInst $name]] < 0} {
    lappend late $name
  }
}
if {[llength $late]} {
  puts "[llength $late] new cells on paths that miss setup, such as [lrange $late 0 4]"

  # Hide the released endpoints that this timer reads under the margin, which repair may not change,
  # so that it works on the new and changed ones alone.
  set rewired {}
  foreach entry $rewires {
    if {[lindex $entry 1] ne "SI"} {
      dict set rewired [lindex $entry 0] 1
    }
  }
  set hidden {}
  foreach end [sta::find_timing_paths -path_delay max -scenes {func_SS} -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max $::env(NONFINITE_SETUP_MARGIN)] {
    set pin [$end pin]
    if {![$pin is_top_level_port]} {
      set inst_name [[sta::sta_to_db_inst [$pin instance]] getName]
      if {[dict exists $new_names $inst_name] || [dict exists $rewired $inst_name]} continue
    }
    lappend hidden $pin
  }
  puts "Setup repair: [llength $hidden] released endpoints hidden"
  set_scene func_SS
  set_false_path -setup -to $hidden
  repair_timing -setup -setup_margin $::env(NONFINITE_SETUP_MARGIN) -skip_cell_moves
  unset_path_exceptions -setup -to $hidden
}
repair_timing -hold -hold_margin $::env(NONFINITE_HOLD_MARGIN) -skip_cell_moves

# Take back to RVT, one at a time, every faster new cell whose paths keep the margin without it.
set recovered 0
foreach name [new_cell_names] {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  if {[flavour $master] ni {L SL}} continue
  set rvt [twin $master R]
  if {$rvt eq "NULL" || [$rvt getWidth] != [$master getWidth]} continue
  $inst swapMaster $rvt
  if {[cell_slack $inst] < $::env(NONFINITE_SETUP_MARGIN)} {
    $inst swapMaster $master
  } else {
    incr recovered
  }
}
puts "Vt recovery: $recovered new cells back to RVT"

# give the cells and nets that repair added the ECO's prefix
set prefix $::env(NONFINITE_PREFIX)
set flop_names {}
foreach entry $patch_cells {
  dict set flop_names [lindex $entry 0] 1
}
foreach name [new_cell_names] {
  if {[string match $prefix* $name] || [dict exists $flop_names $name]} continue
  [$block findInst $name] rename $prefix$name
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $released_nets $name] || [string match $prefix* $name]} continue
  $net rename ${prefix}net_$name
}
place_new [new_cell_names]
unlock_released
check_placement
check_unmoved "Repair placement"
foreach name [new_cell_names] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {[dict exists $grafts $name] && [[$iterm getMTerm] getName] eq "CLK"} continue
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
global_route_end
estimate_parasitics -global_routing
read_spef $::env(NONFINITE_SPEF)
figures "After repair, estimated"

# With NONFINITE_PROBE, write the new and changed endpoints under the margin and stop: the planner
# then takes their values from the earliest nets.
if {[info exists ::env(NONFINITE_PROBE)]} {
  set rewired {}
  foreach entry $rewires {
    if {[lindex $entry 1] ne "SI"} {
      dict set rewired [lindex $entry 0] 1
    }
  }
  set critical {}
  dict for {name entry} [endpoint_slacks func_SS max $::env(NONFINITE_SETUP_MARGIN)] {
    set inst_name [lindex $entry 1]
    if {[dict exists $rewired $inst_name] || ([dict exists $flop_names $inst_name])} {
      dict set critical $inst_name 1
    }
  }
  set file [open $::env(NONFINITE_PROBE) w]
  foreach name [lsort [dict keys $critical]] {
    puts $file $name
  }
  close $file
  puts "Trial: [dict size $critical] new or changed endpoints under $::env(NONFINITE_SETUP_MARGIN) ps"
  exit
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# route the changed nets, and repair antennas as the flow does
set held [hold_wires]
puts "Holding the wires of [llength $held] clock nets while the detailed router works"
detailed_route -droute_end_iter $::env(NONFINITE_DRT_ITERATIONS) -verbose 1
for {set round 1} {$round <= $::env(NONFINITE_ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -droute_end_iter $::env(NONFINITE_DRT_ITERATIONS) -verbose 1
}

# Graft each new flop onto its leaf net: the leaf keeps its released wire, and a stub net from the
# flop's clock pin to the nearest released sink of the leaf is routed with every clock wire held,
# then its wire joins the leaf's. The leaf's other sinks then see only the stub's load.
if {[dict size $grafts]} {
  set held_wires {}
  foreach entry $held {
    lassign $entry net wire
    dict set held_wires [$net getName] $wire
  }
  global_route -start_incremental
  set stubs {}
  dict for {flop_name leaf} $grafts {
    set net [find_net $leaf]
    if {![dict exists $held_wires $leaf]} {
      error "leaf net $leaf of $flop_name has no held wire"
    }
    set clock_pin [find_iterm $flop_name CLK]
    set box [[$clock_pin getInst] getBBox]
    set fx [expr {([$box xMin] + [$box xMax]) / 2}]
    set fy [expr {([$box yMin] + [$box yMax]) / 2}]
    set tap ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![dict exists $places [$inst getName]]} continue
      set box [$inst getBBox]
      set d [expr {abs(([$box xMin] + [$box xMax]) / 2 - $fx) + abs(([$box yMin] + [$box yMax]) / 2 - $fy)}]
      if {$tap eq "" || $d < $tap_distance} {
        set tap $iterm
        set tap_distance $d
      }
    }
    if {$tap eq ""} {
      error "leaf net $leaf has no released sink to graft $flop_name onto"
    }
    set stub [odb::dbNet_create $block ${::env(NONFINITE_PREFIX)}graft_[llength $stubs]]
    $stub setSigType CLOCK
    $tap disconnect
    $tap connect $stub
    $clock_pin disconnect
    $clock_pin connect $stub
    lappend stubs [list $stub $leaf $tap $clock_pin]
    puts [format "Graft %s onto %s at %s, %.2f um away" $flop_name $leaf [[$tap getInst] getName] \
            [expr {double($tap_distance) / $units}]]
  }
  global_route -end_incremental
  detailed_route -droute_end_iter $::env(NONFINITE_DRT_ITERATIONS) -verbose 1

  # Give every held net its wire back, then add each stub's wire to its leaf's wire. A wire takes
  # another's paths only while it belongs to its net.
  release_wires $held
  set held {}
  foreach entry $stubs {
    lassign $entry stub leaf tap clock_pin
    set wire [$stub getWire]
    if {$wire eq "NULL"} {
      error "the stub [$stub getName] of $leaf was not routed"
    }
    set net [find_net $leaf]
    set leaf_wire [$net getWire]
    set before [$leaf_wire getLength]
    set added [$wire getLength]
    $leaf_wire append $wire
    if {[[$net getWire] getLength] != $before + $added} {
      error "the stub [$stub getName] did not join the wire of $leaf"
    }
    odb::dbWire_destroy $wire
    $tap disconnect
    $tap connect $net
    $clock_pin disconnect
    $clock_pin connect $net
    odb::dbNet_destroy $stub
  }
  puts "Grafted [llength $stubs] new flops onto their leaf nets"
}
release_wires $held
check_antennas -report_file [file join $logs antennas.log]

# put back the released fillers that no new cell overlaps, fill the rest and join the supplies
set boxes {}
foreach name [new_cell_names] {
  set box [[$block findInst $name] getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
dict for {name filler} $fillers {
  lassign $filler master_name x y orient status
  set master [$db findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set y_max [expr {$y + [$master getHeight]}]
  set overlaps 0
  foreach box $boxes {
    lassign $box bx by bx_max by_max
    if {$x < $bx_max && $bx < $x_max && $y < $by_max && $by < $y_max} {
      set overlaps 1
      break
    }
  }
  if {$overlaps} continue
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr restored
}
puts "Fillers: $restored of [dict size $fillers] put back"
filler_placement -prefix ${::env(NONFINITE_PREFIX)}fill_ $::env(NONFINITE_FILL_CELLS)
global_connect
check_placement
check_unmoved "Final placement"

# time the result on its own extraction against the released database's
extract
figures "Routed, own extraction"

# Choose the Vt of the new cells again on the routed wires; a swap keeps the footprint, so the wires
# stay as they are.
choose_vt $::env(NONFINITE_SETUP_MARGIN)

# A released path that the new loads and leaf loads left under zero and worse than before gets faster
# cells of the same footprint on it, released ones too where no new cell is on it, one step a round,
# until it is back at its released slack. These are the only released cells that change, and they
# are listed as resized.
set compensated {}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
# drives_clock: whether an instance drives a clock net, which compensation never changes
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
for {set round 1} {$round <= $::env(NONFINITE_COMPENSATE_ROUNDS)} {incr round} {
  set changed 0
  foreach end [sta::find_timing_paths -path_delay max -scenes {func_SS} -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max 0] {
    set pin [$end pin]
    set name [sta::get_full_name $pin]
    set slack [ps [$end slack]]
    set before 50.0
    if {[dict exists $released_ends func_SS,max $name]} {
      set before [lindex [dict get $released_ends func_SS,max $name] 0]
    }
    if {$slack >= $before - 0.5} continue

    # the slowest cell on the path that has a faster twin of the same footprint
    # The path's pins run from the endpoint back to the clock port; the data path starts after the
    # launching register, and the clock network before it stays as it is.
    set best ""
    set best_delay 0.0
    set previous ""
    set data 0
    foreach path_pin [lreverse [[$end path] pins]] {
      if {[$path_pin is_top_level_port]} {
        set data [expr {![dict exists $clock_ports [get_full_name $path_pin]]}]
        set previous ""
        continue
      }
      set inst [sta::sta_to_db_inst [$path_pin instance]]
      if {[drives_clock $inst]} {
        set previous ""
        continue
      }
      set arrival [get_property $path_pin arrival_max]
      if {!$data} {
        if {[[$inst getMaster] isSequential] && [$path_pin is_driver]} {
          set data 1
          set previous [list $inst $arrival]
        }
        continue
      }
      if {$previous ne "" && [lindex $previous 0] eq $inst} {
        set delay [expr {$arrival - [lindex $previous 1]}]
        set master [$inst getMaster]
        set vt [flavour $master]
        if {$vt in {R L} && ![$master isSequential] && $delay > $best_delay} {
          set faster [twin $master [expr {$vt eq "R" ? "L" : "SL"}]]
          if {$faster ne "NULL" && [$faster getWidth] == [$master getWidth]} {
            set best $inst
            set best_delay $delay
            set best_master $faster
          }
        }
      }
      set previous [list $inst $arrival]
    }
    if {$best ne ""} {
      $best swapMaster $best_master
      dict set compensated [$best getName] 1
      incr changed
    }
  }
  puts "Compensation round $round: $changed cells made faster"
  if {!$changed} break
}
figures "ECO database, own extraction"

# the change of clock arrival at every released register and SRAM clock pin, on own extraction
set changes {}
dict for {pin values} [clock_arrivals] {
  if {![dict exists $released_clocks $pin]} continue
  lassign [dict get $released_clocks $pin] late early
  lassign $values now_late now_early
  lappend changes [list $pin [expr {$now_late - $late}] [expr {$now_early - $early}]]
}
if {![llength $changes]} {
  error "no released clock pin was timed after the ECO"
}
foreach {label index} {SS 1 FF 2} {
  set sorted [lsort -real -index $index $changes]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set largest [expr {abs([lindex $high $index]) >= abs([lindex $low $index]) ? $high : $low}]
  set median [lindex $sorted [expr {[llength $sorted] / 2}] $index]
  puts [format "Clock arrival change at %d released clock pins, %s: largest %+.2f ps at %s, median %+.2f ps" \
          [llength $changes] $label [lindex $largest $index] [lindex $largest 0] $median]
}
report_checks -path_delay max -scenes func_SS -group_path_count 5 -fields {capacitance slew fanout net} -digits 1 \
  > [file join $logs final_setup.rpt]
report_checks -path_delay min -scenes func_FF -group_path_count 5 -fields {capacitance slew fanout net} -digits 1 \
  > [file join $logs final_hold.rpt]
set new_names {}
foreach name [new_cell_names] {
  dict set new_names $name 1
}
foreach scene $scenes {
  foreach side {max min} {
    set worse {}
    set failing {}
    dict for {name entry} [endpoint_slacks $scene $side 50] {
      lassign $entry slack inst_name
      if {[dict exists $new_names $inst_name]} {
        if {$slack < 0} {
          lappend failing [list $name $slack]
        }
        continue
      }
      set before 50.0
      if {[dict exists $released_ends $scene,$side $name]} {
        set before [lindex [dict get $released_ends $scene,$side $name] 0]
      }
      if {$slack < $before - 1.0 && $slack < 50.0} {
        lappend worse [list $name $slack $before]
      }
    }
    puts "$scene $side: [llength $worse] released endpoints more than 1 ps worse, [llength $failing] new endpoints failing"
    foreach entry [lrange [lsort -real -index 1 $worse] 0 4] {
      puts [format "  released %s: %.2f ps, %.2f ps before" {*}$entry]
    }
    foreach entry [lrange [lsort -real -index 1 $failing] 0 4] {
      puts [format "  new %s: %.2f ps" {*}$entry]
    }
  }
}

# write the lists of added, removed and resized cells, names as the DEF gives them
set added {}
set resized {}
set fill_added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    lappend added $name
    if {[[$inst getMaster] isFiller]} {
      incr fill_added
    }
  } elseif {[lindex [dict get $places $name] 4] ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}
set removed {}
set fill_removed 0
dict for {name place} $places {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
    if {[dict exists $fillers $name]} {
      incr fill_removed
    }
  }
}
foreach {label names} [list added $added removed $removed resized $resized] {
  set file [open [file join $results cells_$label.txt] w]
  foreach name [lsort $names] {
    puts $file $name
  }
  close $file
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

puts [format "Summary: %d cells added (%d of them fillers), %d removed (%d fillers), %d resized, %d flops added,\
              %d nets rerouted, %d s; loads on %s nets %d before and %d after" \
        [llength $added] $fill_added [llength $removed] $fill_removed [llength $resized] $::env(NONFINITE_FLOPS) [dict size $touched] \
        [expr {[clock seconds] - $started}] $::env(NONFINITE_PROTECT) $protected_before [protected_loads $protected]]
