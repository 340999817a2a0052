# Port buffers

# The flow buffers every port before global placement, but timing-driven placement may take a
# port's buffer out again, and the scan outputs are joined after it. Put a buffer back on each
# data port that has lost its own, so that no port meets logic directly.
set block [ord::get_db_block]

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

# take the buffer cell that the flow gave the ports
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set buffer_master ""
foreach bterm [$block getBTerms] {
  set loads [expr {[$bterm getNet] eq "NULL" ? {} : [[$bterm getNet] getITerms]}]
  if {[$bterm getIoType] eq "INPUT" && [llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    set buffer_master [[[lindex $loads 0] getInst] getMaster]
    break
  }
}
if {$buffer_master eq ""} {
  error "Port buffers: no input port has a buffer to copy"
}

set added 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || $name in $clock_ports} continue
  set iterms [$net getITerms]
  if {![llength $iterms]} continue
  if {[llength $iterms] == 1 && [is_buffer [[lindex $iterms 0] getInst]]} continue

  set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$added"]
  set inner [odb::dbNet_create $block "port_buffer_net_$added"]
  if {[$bterm getIoType] eq "INPUT"} {
    # move the loads behind the buffer
    foreach iterm $iterms {
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    # move the port behind the buffer
    $bterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    $bterm connect $inner
  }

  # start the buffer just inside the core beside its pin
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "Port buffers: $name"
  incr added
}
global_connect
puts "Port buffers: $added added"
