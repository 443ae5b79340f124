# port register insertion
# The top balances its own registers against the partition's port registers, so the
# view carries their clock insertion from the clk pin: the middle of the early and late
# arrival at each register that a port reaches without another register between.
proc port_register_clock {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other is_register_clock]} {
      return $other
    }
  }
  return ""
}

set_propagated_clock [all_clocks]
set port_clocks {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {[string match scan_* $name] || $name in {clk scan_en test_mode} || $direction ni {input output}} {
    continue
  }
  if {$direction eq "input"} {
    set ends [get_fanout -from $port -endpoints_only -flat]
  } else {
    set ends [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $ends {
    set clock_pin [port_register_clock $pin]
    if {$clock_pin ne ""} {
      dict set port_clocks [get_full_name $clock_pin] $clock_pin
    }
  }
}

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
