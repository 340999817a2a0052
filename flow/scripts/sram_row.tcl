# SRAM row geometry

# Gap between the blank backs of two macros, and beyond the last one
set ::sram_gap 2.0

# Share of the vertical M3 and M5 tracks in a channel left to pin escapes
set ::channel_track_share 0.6

proc sram_macros {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc signal_pin_count {inst} {
  set count 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

# Lays the SRAM row out along the south edge of the core, from west to east: a channel for the
# scale macro's pins, the scale macro, then two activation pairs, each a mirrored macro (pins
# east), a shared channel and a plain one (pins west). Returns a dict with the macros as
# {instance orientation x}, the channels as {x0 x1 pins}, the row's ends and its base, in microns.
proc sram_row {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]

  # find the macros by master
  set scale [sram_macros fakeram7_256x32]
  set activation [sram_macros fakeram_256x64]
  if {[llength $scale] != 1 || [llength $activation] != 4} {
    error "SRAM row: expected one fakeram7_256x32 and four fakeram_256x64, found [llength $scale] and [llength $activation]"
  }

  # count vertical tracks per micron over the escape layers
  set tracks_per_um 0.0
  foreach layer {M3 M5} {
    set tracks_per_um [expr {$tracks_per_um + $dbu / double([[$tech findLayer $layer] getPitch])}]
  }

  # size a channel from its pins, rounded up to whole sites
  set channel_width {{pins} {
    upvar 1 tracks_per_um tracks_per_um site site dbu dbu
    set width [expr {$pins / ($tracks_per_um * $::channel_track_share) * $dbu}]
    expr {int(ceil($width / $site)) * $site}
  }}
  set gap [expr {int(ceil($::sram_gap * $dbu / $site)) * $site}]

  # walk the row in DBU from its west end
  set x 0
  set macros {}
  set channels {}
  set scale_pins [signal_pin_count [lindex $scale 0]]
  set width [apply $channel_width $scale_pins]
  lappend channels [list $x [expr {$x + $width}] $scale_pins]
  incr x $width
  lappend macros [list [lindex $scale 0] R0 $x]
  incr x [[[lindex $scale 0] getMaster] getWidth]
  foreach {west east} $activation {
    incr x $gap
    lappend macros [list $west MY $x]
    incr x [[$west getMaster] getWidth]
    set pins [expr {[signal_pin_count $west] + [signal_pin_count $east]}]
    set width [apply $channel_width $pins]
    lappend channels [list $x [expr {$x + $width}] $pins]
    incr x $width
    lappend macros [list $east R0 $x]
    incr x [[$east getMaster] getWidth]
  }
  incr x $gap
  set row_width $x

  # centre the row on the core, on the site grid
  set core_width [expr {[$core xMax] - [$core xMin]}]
  if {$row_width > $core_width} {
    error "SRAM row: [expr {$row_width / double($dbu)}] um does not fit the core width of [expr {$core_width / double($dbu)}] um"
  }
  set west_end [expr {[$core xMin] + (($core_width - $row_width) / 2 / $site) * $site}]

  set to_um {{value} {upvar 1 dbu dbu; expr {$value / double($dbu)}}}
  set result [dict create \
    west [apply $to_um $west_end] \
    east [apply $to_um [expr {$west_end + $row_width}]] \
    base [apply $to_um [$core yMin]] \
    height [apply $to_um [[[lindex $activation 0] getMaster] getHeight]] \
    macros [lmap entry $macros {
      lassign $entry inst orient offset
      list $inst $orient [apply $to_um [expr {$west_end + $offset}]]
    }] \
    channels [lmap entry $channels {
      lassign $entry x0 x1 pins
      list [apply $to_um [expr {$west_end + $x0}]] [apply $to_um [expr {$west_end + $x1}]] $pins
    }]]
  return $result
}
