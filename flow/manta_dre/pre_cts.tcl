# partition clock pins off the tree
# The tree builder clocks hardened blocks on a macro tree of their own, balanced with
# the register tree through their views' insertion delay, and here it strung hundreds
# of delay buffers ahead of the registers. The partitions' clock pins leave the net
# here, and post_cts.tcl hangs each on the tree node that clocks its registers with
# the top's own.
set ::partition_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![regexp {^dre_} [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getName] eq "clk" && $net ne "NULL"} {
      lappend ::partition_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 953 "Took [llength $::partition_clock_pins] partition clock pins off the clock tree."
