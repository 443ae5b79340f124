source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/3_placed_summary.txt w]

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# cells and area by kind
set counts [dict create cells 0 flops 0 clock_gates 0 buffers 0 taps 0 macros 0 slvt 0 lvt 0 rvt 0]
set areas [dict create cells 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    dict set areas macros [expr {[dict get $areas macros] + [area_of $inst]}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    dict set areas taps [expr {[dict get $areas taps] + [area_of $inst]}]
    continue
  }
  dict incr counts cells
  dict set areas cells [expr {[dict get $areas cells] + [area_of $inst]}]
  if {[string match SDFH* $name]} {
    dict incr counts flops
  } elseif {[string match ICG* $name]} {
    dict incr counts clock_gates
  } elseif {[regexp {^(BUF|INV|HB)} $name]} {
    dict incr counts buffers
  }
  switch -glob $name {
    *_ASAP7_75t_SL { dict incr counts slvt }
    *_ASAP7_75t_L { dict incr counts lvt }
    *_ASAP7_75t_R { dict incr counts rvt }
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
puts $report "core [format %.2f [ord::dbu_to_microns [$core dx]]] x [format %.2f [ord::dbu_to_microns [$core dy]]] um, [format %.0f $core_area] um2"
puts $report "cells [dict get $counts cells], area [format %.1f [dict get $areas cells]] um2"
puts $report "flops [dict get $counts flops], clock gates [dict get $counts clock_gates], buffers and inverters [dict get $counts buffers]"
puts $report "taps [dict get $counts taps], area [format %.1f [dict get $areas taps]] um2"
puts $report "macros [dict get $counts macros], area [format %.1f [dict get $areas macros]] um2"
puts $report "utilization [format %.1f [expr {100.0 * $used / $core_area}]] %"
puts $report "threshold voltage: LVT [dict get $counts lvt], RVT [dict get $counts rvt], SLVT [dict get $counts slvt] ([format %.1f [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]] %)"

# timing by corner
foreach corner $::env(CORNERS) {
  set worst [sta::worst_slack -max -scene $corner]
  set total [sta::total_negative_slack -max -scene $corner]
  puts $report "$corner setup: worst [format %.1f $worst] ps, total [format %.1f $total] ps"
}
close $report

report_checks -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $::env(REPORTS_DIR)/3_placed_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/3_placed_electrical.txt
report_design_area
puts [exec cat $::env(REPORTS_DIR)/3_placed_summary.txt]
