# Supply check

# stop on a supply pin without a net, then on any grid shape that does not reach the block pins
set block [ord::get_db_block]
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open]} {
  error "Supply: [llength $open] supply pins are unconnected, such as [lindex $open 0]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
