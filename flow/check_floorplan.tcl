# Floorplan and scan check

source [file dirname [info script]]/scripts/sram_row.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc verdict {item ok text} {
  global failures
  if {$ok} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr failures
  }
}

proc um {value} {
  upvar 1 dbu dbu
  format %.3f [expr {$value / double($dbu)}]
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
}

# utilization: the flow's setting and the synthesized netlist against the core
set target 53
lassign [read [open $::env(RESULTS_DIR)/1_synth_area.txt]] - cells - macros
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set start [expr {100.0 * ($cells + $macros) / $core_area}]
set aspect [expr {[$core dx] / double([$core dy])}]
set outline_text "core [um [$core dx]] by [um [$core dy]] um, [format %.3f $aspect]:1, long side north"

# Both grades take release 1.0's die and core as fixed coordinates, and a netlist may start above
# the 53% that sized that core. Utilization after the tree and repair stays at most 70%.
if {$::env(CORE_UTILIZATION) eq ""} {
  set outline {0 0 157.562 131.963 2.052 2.160 155.520 129.870}
  set placed [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] \
    [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
  set settings [concat $::env(DIE_AREA) $::env(CORE_AREA)]
  set same 1
  foreach value $placed setting $settings fixed $outline {
    if {$setting eq "" || abs($value - $setting) > 0.0005 || abs($value - $fixed) > 0.0005} {
      set same 0
    }
  }
  verdict outline $same "die [lrange $placed 0 3] and core [lrange $placed 4 7] um, set to [lrange $settings 0 3] and [lrange $settings 4 end], fixed at [lrange $outline 0 3] and [lrange $outline 4 7]"
  verdict utilization [expr {$start <= 70.0}] "netlist of the first synthesis at [format %.2f $start]% of the fixed core (release 1.0: $target%)"
} else {
  verdict utilization [expr {$::env(CORE_UTILIZATION) == $target}] "setting $::env(CORE_UTILIZATION)%, target $target%"
  verdict utilization [expr {abs($start - $target) < 0.5}] "netlist of the first synthesis at [format %.2f $start]% of the core"
}
verdict outline [expr {abs($aspect - 1.2) < 0.02}] $outline_text

# macros: where the row puts them, flush south, on the grid, never turned by 90 degrees
set row [sram_row]
set grid [$tech getManufacturingGrid]
foreach entry [dict get $row macros] {
  lassign $entry inst orient x
  set box [$inst getBBox]
  set name [$inst getName]
  verdict macro [expr {[$inst getOrient] eq $orient}] "$name is [$inst getOrient], planned $orient"
  verdict macro [expr {[$box xMin] == round($x * $dbu) && [$box yMin] == [$core yMin]}] \
    "$name at [um [$box xMin]] [um [$box yMin]], planned [format %.3f $x] flush with the core at [um [$core yMin]]"
  verdict macro [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] "$name on the [um $grid] um grid"
  verdict macro [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed ([$inst getPlacementStatus])"
}
set orientations [lmap entry [dict get $row macros] {[lindex $entry 0] getOrient}]
verdict macro [expr {$orientations eq {R0 MY R0 MY R0}}] "orientations from west to east: $orientations"

# mirrored pairs: the macro west of each shared channel faces it with its pins (MY), the one east
# of it too (R0)
foreach channel [lrange [dict get $row channels] 1 end] {
  lassign $channel x0 x1
  set west ""
  set east ""
  foreach inst [concat [sram_macros fakeram_256x64] [sram_macros fakeram7_256x32]] {
    set box [$inst getBBox]
    if {[$box xMax] == round($x0 * $dbu)} {
      set west [$inst getOrient]
    }
    if {[$box xMin] == round($x1 * $dbu)} {
      set east [$inst getOrient]
    }
  }
  verdict macro [expr {$west eq "MY" && $east eq "R0"}] \
    "pair about the channel at [format %.2f $x0] um: west [expr {$west eq "" ? "none" : $west}], east [expr {$east eq "" ? "none" : $east}]"
}

# keep-outs: a placement blockage over each channel, with no cell in it
foreach channel [dict get $row channels] {
  lassign $channel x0 x1 pins
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= round($x0 * $dbu) && [$box xMax] >= round($x1 * $dbu) &&
        [$box yMin] <= [$core yMin] && [$box yMax] >= [$core yMin] + round([dict get $row height] * $dbu)} {
      set covered 1
    }
  }
  set area [list [expr {round($x0 * $dbu)}] [$core yMin] [expr {round($x1 * $dbu)}] \
    [expr {[$core yMin] + round([dict get $row height] * $dbu)}]]
  set inside 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced] && [overlaps [$inst getBBox] {*}$area]} {
      incr inside
    }
  }
  verdict keepout $covered "channel [format %.2f $x0] to [format %.2f $x1] um for $pins pins has a placement blockage"
  verdict keepout [expr {$inside == 0}] "channel [format %.2f $x0] to [format %.2f $x1] um holds $inside cells"
}

# pin sides
set sides {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } else {
    set side inside
  }
  switch -glob $name {
    w_* { set wanted north }
    a_* { set wanted south }
    r_* { set wanted south }
    default { set wanted west }
  }
  if {$name in {VDD VSS}} continue
  if {$side ne $wanted} {
    verdict pins 0 "$name is on the $side edge, not $wanted"
  }
  if {[string match a_* $name] && [$box xMax] > round([dict get $row west] * $dbu)} {
    verdict pins 0 "$name lies east of the SRAM row's west end"
  }
  if {[string match r_* $name] && [$box xMin] < round([dict get $row east] * $dbu)} {
    verdict pins 0 "$name lies west of the SRAM row's east end"
  }
  dict lappend sides $side $name
}
dict for {side names} $sides {
  verdict pins 1 "[llength $names] pins on the $side edge"
}

# weight bytes in lane order: lane i's bytes i, i + rows and so on side by side, in bit order
set lanes {}
foreach inst [$block getInsts] {
  if {[regexp {lane\\?\[(\d+)\\?\]\.u_lane\.} [$inst getName] -> lane]} {
    dict set lanes $lane 1
  }
}
set rows [dict size $lanes]
set previous -1
set ordered [expr {$rows > 0}]
for {set lane 0} {$lane < $rows} {incr lane} {
  for {set byte $lane} {$byte < 32} {incr byte $rows} {
    for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
      set x [[[$block findBTerm "w_tdata\[$bit\]"] getBBox] xMin]
      if {$x <= $previous} {
        set ordered 0
      }
      set previous $x
    }
  }
}
verdict pins $ordered "w_tdata from west to east in the order of $rows lanes, each lane's bytes side by side"

# routing layers: signal pins up to M7, supply pins on M9, the router limited to M1 to M7
set top_signal [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[[$box getTechLayer] getName] ne "M9"} {
          lappend high "[$bterm getName] on [[$box getTechLayer] getName]"
        }
      } elseif {$level > 7} {
        lappend high "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict layers [expr {$::env(MAX_ROUTING_LAYER) eq "M7" && $top_signal == 7}] "signals routed up to $::env(MAX_ROUTING_LAYER)"
verdict layers [expr {[llength $high] == 0}] "signal pins up to M7 and supply pins on M9[expr {[llength $high] ? ", but [lindex $high 0]" : ""}]"
# scan chains: sixteen, each from its scan_in to its scan_out, on one clock
set chain_clock {}
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} {
  dict set chain_clock $chain clk
}
dict set chain_clock 15 pclk

proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set inst [$driver getInst]
        foreach pin {CLK A} {
          set input [$inst findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# Tells whether a flop is the first stage of a synchronizer: its output reaches the other flop of
# its module through a few gates.
proc first_stage {flop} {
  set module [$flop getModule]
  if {$module eq "NULL"} {
    return 0
  }
  set synchronizer 0
  foreach name $::env(SYNC_MODULES) {
    if {[string match $name* [$module getName]]} {
      set synchronizer 1
    }
  }
  if {!$synchronizer} {
    return 0
  }
  set group [file dirname [$flop getName]]
  set nets [list [[$flop findITerm QN] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set outputs {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || $inst eq $flop} continue
        if {[[$inst getMaster] isSequential]} {
          if {[[$iterm getMTerm] getName] eq "D" && [file dirname [$inst getName]] eq $group} {
            return 1
          }
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend outputs [$output getNet]
          }
        }
      }
    }
    set nets $outputs
  }
  return 0
}

# Returns the flops whose scan input a net reaches, straight or through buffers and inverters, and
# the scan output port if it reaches that.
proc scan_loads {net port} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq [$port getNet]} {
      lappend found $port
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[[$iterm getMTerm] getName] eq "A" && $output ne "NULL" && [$output getNet] ne "NULL" &&
                [llength [$inst getITerms]] <= 4} {
        lappend nets [$output getNet]
      }
    }
  }
  return $found
}

set in_chain {}
dict for {chain clock} $chain_clock {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set out [$block findBTerm "scan_out\[$chain\]"]
  set flops {}
  set problem ""
  while {$net ne "NULL"} {
    set next [scan_loads $net $out]
    if {[llength $next] != 1} {
      set problem "[llength $next] scan loads on net [$net getName]"
      break
    }
    set flop [lindex $next 0]
    if {$flop eq $out} {
      break
    }
    if {[dict exists $in_chain $flop]} {
      set problem "[$flop getName] is reached twice"
      break
    }
    dict set in_chain $flop $chain
    lappend flops $flop
    if {[clock_port [$flop findITerm CLK]] ne $clock} {
      set problem "[$flop getName] is not on $clock"
      break
    }
    set net [[$flop findITerm QN] getNet]
  }
  if {$problem eq "" && [llength $flops] == 0} {
    set problem "no flops"
  }
  if {$problem eq "" && [first_stage [lindex $flops end]]} {
    set problem "it ends on the first stage of a synchronizer, [[lindex $flops end] getName]"
  }
  verdict scan [expr {$problem eq ""}] "chain $chain on $clock: [llength $flops] flops[expr {$problem eq "" ? "" : ", $problem"}]"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
verdict scan [expr {$scan_flops == [dict size $in_chain]}] "[dict size $in_chain] of $scan_flops scan flops are in a chain"
set plain 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] &&
      ![string match SDFH* [[$inst getMaster] getName]] && ![string match ICG* [[$inst getMaster] getName]]} {
    incr plain
  }
}
verdict scan [expr {$plain == 0}] "$plain flops without scan"

if {$failures} {
  error "Floorplan check: $failures failures"
}
puts "Floorplan check: all passed"
