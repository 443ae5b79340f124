# taps, fillers and decaps have no model and no signal, so they stay out of the netlist
proc write_signal_netlist {block path} {
  set physical_only {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical_only [$master getName]
    }
  }
  write_verilog -remove_cells [lsort -unique $physical_only] $path
}
