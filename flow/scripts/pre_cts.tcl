# SRAM clock pins off the tree

# Take each SRAM's clock pin off its net while the tree is built. The tree builder would otherwise
# give the macros a branch of their own, clocked well before the registers that talk to them; the
# pins go back onto the register tree after it.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} continue
    lappend ::sram_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
    puts "Clock: [$inst getName]/[[$iterm getMTerm] getName] taken off [lindex $::sram_clocks end 1]"
  }
}
