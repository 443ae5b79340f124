# SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own, balanced apart from the
# registers, and clock them well ahead of the flip-flops that drive their inputs. They
# are taken off the clock net here and hung on leaves of the register tree after it.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![regexp {^fake(ram|regfile)} [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && $net ne "NULL"} {
      lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 941 "Took [llength $::sram_clock_pins] SRAM clock pins off the clock tree."
