# Tap and end cells

source [file dirname [info script]]/sram_row.tcl

# Cut the rows beside each macro back by half the widest channel, so that no row, tap or end cell
# is left inside a channel.
set margin $::env(MACRO_ROWS_HALO_X)
foreach channel [dict get [sram_row] channels] {
  lassign $channel x0 x1
  set margin [expr {max($margin, ($x1 - $x0) / 2.0)}]
}

# Taps every 25 um keep each cell well within the kit's 30 um of a tap.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $margin \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
