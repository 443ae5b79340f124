if {![namespace exists ::clock_arrival]} {
  source /opt/signoff/sdc.tcl
}
source $::env(DESIGN_DIR)/clock_balance.tcl

# largest offset of an element from the latest one, at SS or FF
proc eco_clock_offset {} {
  set arrivals [measure_elements [clock_elements]]
  set target [clock_target $arrivals]
  set largest 0.0
  dict for {name corners} $arrivals {
    foreach corner [corners] {
      set largest [expr {max($largest, abs([dict get $arrivals $target $corner] - [dict get $corners $corner]))}]
    }
  }
  report_clock_balance "routed"
  return $largest
}

# Pads go in beside their loads and are legalized with the other new cells. Their
# short nets have no extracted parasitics until the database is extracted again.
proc eco_clock_balance {} {
  balance_clocks {detailed_placement}
  report_clock_balance "balanced on the routed database"
}
