source $::env(FLOW_COMMON_DIR)/load_stage.tcl

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/${stage}_summary.txt w]

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# cells and area by kind
# Fill, decap and tap cells are counted apart from the logic.
set counts [dict create cells 0 flops 0 clock_buffers 0 physical 0 macros 0 slvt 0 lvt 0 rvt 0]
set areas [dict create cells 0.0 physical 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    dict set areas macros [expr {[dict get $areas macros] + [area_of $inst]}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    dict incr counts physical
    if {[string match TAPCELL* $name]} {
      dict set areas physical [expr {[dict get $areas physical] + [area_of $inst]}]
    }
    continue
  }
  dict incr counts cells
  dict set areas cells [expr {[dict get $areas cells] + [area_of $inst]}]
  if {[string match SDFH* $name]} {
    dict incr counts flops
  }
  if {[regexp {^clk} [$inst getName]]} {
    dict incr counts clock_buffers
  }
  switch -glob $name {
    *_ASAP7_75t_SL { dict incr counts slvt }
    *_ASAP7_75t_L { dict incr counts lvt }
    *_ASAP7_75t_R { dict incr counts rvt }
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set used [expr {[dict get $areas cells] + [dict get $areas physical] + [dict get $areas macros]}]
puts $report "stage $stage"
puts $report "cells [dict get $counts cells], area [format %.1f [dict get $areas cells]] um2"
puts $report "flops [dict get $counts flops], clock tree cells [dict get $counts clock_buffers]"
puts $report "macros [dict get $counts macros], area [format %.1f [dict get $areas macros]] um2"
puts $report "utilization [format %.1f [expr {100.0 * $used / $core_area}]] % (cells, taps and macros)"
puts $report "threshold voltage: LVT [dict get $counts lvt], RVT [dict get $counts rvt], SLVT [dict get $counts slvt] ([format %.1f [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]] %)"

# timing by corner
foreach corner $::env(CORNERS) {
  set setup_worst [sta::worst_slack -max -scene $corner]
  set setup_total [sta::total_negative_slack -max -scene $corner]
  set hold_worst [sta::worst_slack -min -scene $corner]
  set hold_total [sta::total_negative_slack -min -scene $corner]
  puts $report "$corner setup: worst [format %.1f $setup_worst] ps, total [format %.1f $setup_total] ps"
  puts $report "$corner hold: worst [format %.1f $hold_worst] ps, total [format %.1f $hold_total] ps"
}
close $report

# paths and tree
report_checks -path_delay max -scenes slow -group_path_count 50 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $::env(REPORTS_DIR)/${stage}_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 50 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $::env(REPORTS_DIR)/${stage}_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/${stage}_electrical.txt
foreach corner $::env(CORNERS) {
  report_clock_skew -scenes $corner -digits 1 > $::env(REPORTS_DIR)/${stage}_clock_skew_$corner.txt
  report_clock_latency -scenes $corner -digits 1 > $::env(REPORTS_DIR)/${stage}_clock_latency_$corner.txt
}
puts [exec cat $::env(REPORTS_DIR)/${stage}_summary.txt]

# the partitions' registers against the top's own
# The stage's own SDC is written out flat, without the clock arrival procedures that
# the level's SDC loads.
if {[file exists $::env(DESIGN_DIR)/clock_balance.tcl]} {
  if {![namespace exists ::clock_arrival]} {
    source /opt/signoff/sdc.tcl
  }
  source $::env(DESIGN_DIR)/clock_balance.tcl
  report_clock_balance $stage
}
