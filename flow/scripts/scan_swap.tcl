# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Replace each plain flop by the scan flop of the same drive and Vt. The masters differ in their
# pins, so a new instance takes over the name, module, nets and place of the old one.
set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match SDFH* $master] && ![string match ICG* $master]} {
      lappend plain "[$inst getName] ($master)"
    }
    continue
  }
  set name [$inst getName]
  set module [$inst getModule]
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] "${name}_scan"]
  foreach pin {CLK D QN} {
    [$scan findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $scan
  }
  incr swapped
}

if {[llength $plain]} {
  error "Scan: [llength $plain] flops have no scan twin, such as [lindex $plain 0]"
}
puts "Scan: $swapped flops swapped for scan flops"
