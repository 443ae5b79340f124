# Slew at every connected data input pin of the partitions, at SS, on a stage's
# database (REPORT_STAGE): the final one on its extraction, a global route on the
# route's estimate, an earlier one on the placement's. Written to
# reports/<stage>_partition_inputs.txt as a histogram in 20 ps bins and the worst pins.
source $::env(FLOW_COMMON_DIR)/load_stage.tcl
set block [ord::get_db_block]
set slow [list [sta::find_scene slow]]
set bins {}
set rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp {^u_(bank|ring)} [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slew 0
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [expr {max($slew, [$vertex slew_scenes_string $edge $slow max 0 3])}]
      }
    }
    dict incr bins [expr {int($slew / 20) * 20}]
    lappend rows [list [get_full_name $pin] $slew]
  }
}
if {![llength $rows]} {
  utl::error FLW 977 "no partition input pin found"
}
set report [open $::env(REPORTS_DIR)/${stage}_partition_inputs.txt w]
puts $report "pins [llength $rows]"
foreach bin [lsort -integer [dict keys $bins]] {
  puts $report "from $bin ps: [dict get $bins $bin]"
}
foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 19] {
  puts $report "worst [lindex $row 0] [format %.1f [lindex $row 1]]"
}
close $report
utl::info FLW 978 "[llength $rows] partition input pins, worst [format %.1f [lindex [lsort -real -decreasing -index 1 $rows] 0 1]] ps at SS"
