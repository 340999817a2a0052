# Scan stitching by location

set block [ord::get_db_block]

# Chains 0 to 14 share the clk flops by bands from south to north; chain 15 takes the pclk flops.
set chains_by_clock {clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} pclk {15}}

# Returns the clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_source {iterm} {
  global clock_of_net
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  if {[info exists clock_of_net($net)]} {
    return $clock_of_net($net)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getSigType] ni {POWER GROUND} &&
          [[$input getMTerm] getName] ni {ENA SE}} {
        set source [clock_source $input]
        break
      }
    }
  }
  set clock_of_net($net) $source
  return $source
}

# Tells whether a flop's output reaches another flop's data pin through a few gates, as the first
# stage of a synchronizer reaches the second through its reset gate.
proc feeds {flop target} {
  set nets [list [[$target findITerm D] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set inputs {}
    foreach net $nets {
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        if {$inst eq $flop} {
          return 1
        }
        if {[[$inst getMaster] isSequential]} continue
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend inputs [$input getNet]
          }
        }
      }
    }
    set nets $inputs
  }
  return 0
}

proc synchronizer {module} {
  foreach name $::env(SYNC_MODULES) {
    if {[string match $name* [$module getName]]} {
      return 1
    }
  }
  return 0
}

# gather the scan flops by clock, keeping each synchronizer's two stages together
set units {}
set sync_groups {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_source [$inst findITerm CLK]]
  if {![dict exists $chains_by_clock $clock]} {
    error "Scan: [$inst getName] is clocked by '$clock', which has no chain"
  }
  set module [$inst getModule]
  if {$module ne "NULL" && [synchronizer $module]} {
    dict lappend sync_groups [file dirname [$inst getName]] $inst
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend units $clock [list $x $y $inst]
}
dict for {path stages} $sync_groups {
  if {[llength $stages] != 2} {
    error "Scan: synchronizer $path has [llength $stages] flops, not 2"
  }
  lassign $stages first second
  if {[feeds $second $first]} {
    lassign [list $second $first] first second
  }
  if {![feeds $first $second] || [feeds $second $first]} {
    error "Scan: the stages of synchronizer $path do not follow each other"
  }
  lassign [$first getLocation] x y
  dict lappend units [clock_source [$first findITerm CLK]] [list $x $y $first $second]
}

# Orders a band of flops as a loop from the west edge: east along its lower half, back west along
# its upper half, so that both ends lie near the chain's pins.
proc loop_order {band} {
  set band [lsort -integer -index 1 $band]
  set half [expr {[llength $band] / 2}]
  set lower [lsort -integer -index 0 [lrange $band 0 $half-1]]
  set upper [lsort -integer -decreasing -index 0 [lrange $band $half end]]
  set flops {}
  foreach unit [concat $lower $upper] {
    lappend flops {*}[lrange $unit 2 end]
  }
  return $flops
}

# Connects a pin to the net of a port, making the net if the port has none.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# cut the bands, stitch each chain and write the chains down for the shift simulation
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {clock chains} $chains_by_clock {
  set clock_units [lsort -integer -index 1 [dict get $units $clock]]
  set count [llength $chains]
  set index 0
  foreach chain $chains {
    set from [expr {$index * [llength $clock_units] / $count}]
    set to [expr {($index + 1) * [llength $clock_units] / $count - 1}]
    set flops [loop_order [lrange $clock_units $from $to]]
    incr index

    # scan_in to the first flop, each QN to the next SI
    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $flops {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }

    # the last QN drives scan_out in place of its tie
    set out [$block findBTerm "scan_out\[$chain\]"]
    set tie [$out getNet]
    $out disconnect
    $out connect $previous
    if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0} {
      if {[llength [$tie getITerms]] <= 1} {
        foreach iterm [$tie getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie
      } elseif {[string match scan_out* [$tie getName]]} {
        # a constant that the port named keeps its loads under a name of its own
        $tie rename "scan_tie_$chain"
      }
    }

    puts $record "chain $chain $clock [llength $flops] [join [lmap flop $flops {$flop getName}]]"
    puts "Scan: chain $chain on $clock, [llength $flops] flops"
  }
}
close $record
