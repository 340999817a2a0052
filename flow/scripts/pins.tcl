# Pin placement

source [file dirname [info script]]/sram_row.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set ports [lmap bterm [$block getBTerms] {$bterm getName}]

proc ports_like {pattern} {
  upvar 1 ports ports
  lsort -dictionary [lsearch -all -inline -glob $ports $pattern]
}

# snapping each pin to its track is routine
suppress_message PPL 70

# Spreads pins evenly over a stretch of one edge, in the order given.
proc spread_pins {names edge from to} {
  upvar 1 die die dbu dbu
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set layer [expr {$edge eq "left" ? "M4" : "M5"}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      top { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
      bottom { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
      left { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts "Pins: $count on the $edge edge from [format %.2f $from] to [format %.2f $to] um"
}

set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]

# count the lanes of the array, one a row of the strip
set lanes {}
foreach inst [$block getInsts] {
  if {[regexp {lane\\?\[(\d+)\\?\]\.u_lane\.} [$inst getName] -> lane]} {
    dict set lanes $lane 1
  }
}
set rows [dict size $lanes]
set weight_bytes [expr {[llength [ports_like {w_tdata\[*}]] / 8}]
if {$rows == 0 || $weight_bytes % $rows} {
  error "Pins: $rows lanes do not divide $weight_bytes weight bytes"
}

# Weights on the north edge in lane order. Lane i takes bytes i, i + rows and so on, one a column
# of the beat, so those bytes sit side by side above it. The handshake goes mid-bus.
set north {}
for {set lane 0} {$lane < $rows} {incr lane} {
  if {$lane == $rows / 2} {
    lappend north w_tvalid w_tlast w_tready
  }
  for {set byte $lane} {$byte < $weight_bytes} {incr byte $rows} {
    for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
      lappend north "w_tdata\[$bit\]"
    }
  }
}
spread_pins $north top $core_west $core_east

# activations south-west and results south-east, beside the SRAM row
set row [sram_row]
set activation [concat [ports_like {a_tdata\[*}] {a_tvalid a_tlast a_tready}]
spread_pins $activation bottom $core_west [dict get $row west]
set result [concat [ports_like {r_tdata\[*}] {r_tvalid r_tlast r_tready}]
spread_pins $result bottom [dict get $row east] $core_east

# APB, clocks and resets on the west edge, from south to north, with the pins of scan chain i at
# (i + 0.5) / 15 of the height, level with the band of flops that it stitches
set west [concat {rst_n clk scan_en apb_psel apb_penable apb_pwrite} [ports_like {apb_paddr\[*}] \
  [ports_like {apb_pwdata\[*}] [ports_like {apb_prdata\[*}] {apb_pready apb_pslverr pclk presetn scan_in[15] scan_out[15]}]
set chains 15
set total [expr {[llength $west] + 2 * $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set index [expr {round(($chain + 0.5) * $total / $chains) - 1}]
  set west [linsert $west $index "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
spread_pins $west left $core_south $core_north

# check that every port got a place
set missing [lmap name $ports {
  if {[[$block findBTerm $name] getFirstPinPlacementStatus] eq "NONE"} { set name } else continue
}]
if {[llength $missing]} {
  error "Pins: no place for [join $missing {, }]"
}
