# SRAM clocks and timing repair after the clock tree

set block [ord::get_db_block]

# Returns {net driver inversions} for each net below a clock net that drives register clock pins,
# through the tree's buffers and inverters but not through clock gates. A gate's clock pin is not
# counted. The tree feeds the gates early, and a macro on a copy of such a leaf was clocked about
# 95 ps ahead of the registers.
proc clock_leaves {net inversions} {
  set leaves {}
  set drives_registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isClocked] && ![string match ICG* $master]} {
      set drives_registers 1
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set output [$inst findITerm Y]
      set depth [expr {$inversions + [string match INV* $master]}]
      lappend leaves {*}[clock_leaves [$output getNet] $depth]
    }
  }
  if {$drives_registers} {
    lappend leaves [list $net [$net getFirstOutput] $inversions]
  }
  return $leaves
}

# Hang each SRAM clock pin on the register tree of its clock: a copy of the nearest leaf driver
# of the same polarity, fed from that driver's own input, so that the macro sees the latency of
# the registers around it.
set count 0
foreach entry $::sram_clocks {
  lassign $entry pin net_name
  set root [$block findNet $net_name]
  lassign [$pin getAvgXY] - pin_x pin_y
  set best {}
  foreach leaf [clock_leaves $root 0] {
    lassign $leaf net driver inversions
    if {$inversions % 2 || $driver eq "NULL" || [$driver getInst] eq [[$root getFirstOutput] getInst]} continue
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $driver]
    }
  }
  set macro [[$pin getInst] getName]
  if {![llength $best]} {
    $pin connect $root
    puts "Clock: $macro on $net_name, which has no tree"
    continue
  }
  set leaf_driver [lindex $best 1]
  set leaf_inst [$leaf_driver getInst]
  set input [[$leaf_inst findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_inst getMaster] "sram_clock_buffer_$count"]
  set net [odb::dbNet_create $block "sram_clock_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation {*}[$leaf_inst getLocation]
  $buffer setPlacementStatus PLACED
  puts "Clock: $macro beside [$leaf_inst getName] on [$input getName]"
  incr count
}
global_connect

# read the constraints again, so that the port budgets take the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(NQG_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1

# Keep each port's own net as it is: repair would otherwise hang a load of the port's buffer on
# the port's net, where it meets the port with no buffer in front of it (r_tready, once).
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$bterm getSigType] ni {POWER GROUND CLOCK}} {
    $net setDoNotTouch 1
  }
}

repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
