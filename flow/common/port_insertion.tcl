# port register insertion
# The top balances its own registers against the partition's port registers, so the
# view carries their clock insertion from the clk pin: the middle of the early and late
# arrival at each register that a port reaches without another register between.
source $::env(FLOW_COMMON_DIR)/port_registers.tcl

set_propagated_clock [all_clocks]
set port_clocks [port_register_clocks]

set insertions {}
dict for {name pin} $port_clocks {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early ne "" && $late ne ""} {
    lappend insertions [expr {($early + $late) / 2.0}]
  }
}
if {![llength $insertions]} {
  utl::error FLW 981 "no port register has a clock arrival"
}
set mean [expr {[tcl::mathop::+ {*}$insertions] / [llength $insertions]}]
set report [open $::env(PARTITION_VIEWS)/$::env(DESIGN_NAME)_${corner}_port_clock.txt w]
puts $report [format "registers %d\nmin %.1f\nmean %.1f\nmax %.1f" [llength $insertions] \
  [tcl::mathfunc::min {*}$insertions] $mean [tcl::mathfunc::max {*}$insertions]]
close $report
utl::info FLW 982 [format "%s %s: %d port registers, clock insertion %.1f to %.1f ps, mean %.1f" \
  $::env(DESIGN_NAME) $corner [llength $insertions] [tcl::mathfunc::min {*}$insertions] \
  [tcl::mathfunc::max {*}$insertions] $mean]
