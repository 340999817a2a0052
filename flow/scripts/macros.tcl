# SRAM placement

source [file dirname [info script]]/sram_row.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row [sram_row]
set base [dict get $row base]

# place the macros flush with the south edge of the core
foreach entry [dict get $row macros] {
  lassign $entry inst orient x
  place_macro -macro_name [$inst getName] -location [list $x $base] -orientation $orient
  puts "SRAM: [$inst getName] [[$inst getMaster] getName] $orient at [format {%.3f %.3f} {*}[lmap value [$inst getLocation] {expr {$value / double($dbu)}}]]"
}

# keep cells out of the pin channels
set top [expr {round(($base + [dict get $row height]) * $dbu)}]
foreach channel [dict get $row channels] {
  lassign $channel x0 x1 pins
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($base * $dbu)}] [expr {round($x1 * $dbu)}] $top
  puts "SRAM: channel of [format %.2f [expr {$x1 - $x0}]] um for $pins pins at [format %.2f $x0] um"
}

# stop on a macro that is not where the row puts it, off the grid, outside the core or on another
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
foreach entry [dict get $row macros] {
  lassign $entry inst orient x
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ne $orient} {
    error "SRAM: $name is [$inst getOrient], not $orient"
  }
  if {[$box xMin] != round($x * $dbu) || [$box yMin] != [$core yMin]} {
    error "SRAM: $name is at [$box xMin] [$box yMin], not [expr {round($x * $dbu)}] [$core yMin] (DBU)"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "SRAM: $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "SRAM: $name lies outside the core"
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      error "SRAM: $name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  $inst setPlacementStatus FIRM
}
