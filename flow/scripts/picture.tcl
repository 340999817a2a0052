# Layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Mark the cells that PICTURE_MARK lists, one name a line as the DEF has them. Only the GUI can
# highlight, so their places go to PICTURE_MARK_OUT as shares of the die's width and height, and the
# marks are drawn on the picture afterwards.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
if {[info exists ::env(PICTURE_MARK)] && $::env(PICTURE_MARK) ne ""} {
  set marked 0
  set mark_file [open $::env(PICTURE_MARK)]
  set places [open $::env(PICTURE_MARK_OUT) w]
  foreach name [split [read $mark_file] \n] {
    set name [string trim $name]
    if {$name eq ""} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $name]]
    }
    if {$inst eq "NULL"} {
      error "Picture: no cell $name to mark"
    }
    set box [$inst getBBox]
    set x [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / ([$die xMax] - [$die xMin])}]
    set y [expr {([$die yMax] - ([$box yMin] + [$box yMax]) / 2.0) / ([$die yMax] - [$die yMin])}]
    puts $places [format "%.5f\t%.5f" $x $y]
    incr marked
  }
  close $mark_file
  close $places
  puts "Marked $marked cells"
}

# show cells, macros, pins and signal wires over the die, without fill cells or the supply grid
save_image -width $::env(PICTURE_WIDTH) -area $area \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(PICTURE_PNG)
