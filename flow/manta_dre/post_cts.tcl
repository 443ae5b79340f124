# port budgets count from the mean clock arrival, which exists once the tree is built
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
source $::env(DESIGN_DIR)/partition_clocks.tcl

# partition clock trunk
# The trunk runs from the clock pin to the partition in the middle of the row and
# from there west and east along the south edge of the strip, with a repeater at
# least every 80 um. Each partition's clock pin hangs on the trunk node above it.
# The partitions nearer the middle are clocked earlier, which the delay buffers
# below take out.
set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]

proc trunk_buffer {x y input} {
  set block [ord::get_db_block]
  set name partition_clock_trunk_[incr ::trunk_count]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $output
}

# repeaters from x y to a last buffer at to_x to_y, the vertical part first
proc trunk_run {net x y to_x to_y} {
  set step 80.0
  while {abs($to_x - $x) + abs($to_y - $y) > $step} {
    if {abs($to_y - $y) > $step} {
      set y [expr {$y + ($to_y > $y ? $step : -$step)}]
    } else {
      set left [expr {$step - abs($to_y - $y)}]
      set y $to_y
      set x [expr {$x + ($to_x > $x ? $left : -$left)}]
    }
    set net [trunk_buffer $x $y $net]
  }
  return [trunk_buffer $to_x $to_y $net]
}

set taps {}
foreach pin $::partition_clock_pins {
  lassign $pin inst_name term_name
  set iterm [[$block findInst $inst_name] findITerm $term_name]
  lappend taps [list {*}[partition_pin_center $iterm] $iterm]
}
set taps [lsort -real -index 0 $taps]
set middle [expr {[llength $taps] / 2}]
set trunk_y [expr {[tcl::mathfunc::max {*}[lmap tap $taps {lindex $tap 1}]] + 3.0}]
set ::trunk_count 0

lassign [lindex $taps $middle] center_x
set center [trunk_run $port_net [ord::dbu_to_microns [$port_box xMax]] [ord::dbu_to_microns [$port_box yMin]] $center_x $trunk_y]
[lindex $taps $middle 2] connect $center

# each side's partitions hang on a node midway between them
foreach side [list [lrange $taps 0 [expr {$middle - 1}]] [lrange $taps [expr {$middle + 1}] end]] {
  if {![llength $side]} {
    continue
  }
  set side_x [expr {[tcl::mathop::+ {*}[lmap tap $side {lindex $tap 0}]] / [llength $side]}]
  set node [trunk_run $center $center_x $trunk_y $side_x $trunk_y]
  foreach tap $side {
    lassign $tap tap_x tap_y iterm
    $iterm connect [trunk_run $node $side_x $trunk_y $tap_x $trunk_y]
  }
}
estimate_parasitics -placement
report_partition_clocks

pad_partitions {estimate_parasitics -placement}
lead_registers {estimate_parasitics -placement}

# the reference registers of the port budgets move with the tree
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
report_partition_clocks
report_clock_skew -digits 1 > $::env(REPORTS_DIR)/4_clock_skew.txt
report_clock_latency -digits 1 > $::env(REPORTS_DIR)/4_clock_latency.txt

# Every input has a minimum delay of 0 from the mean clock arrival, and its reference
# register shares no clock path with the port register, so the derates of both clock
# paths come back as hold time. Two thirds of the hold buffers go to the link,
# descriptor and APB inputs, more in all than the default cap on new buffers allows.
repair_timing_helper -max_buffer_percent 40

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_partition_clocks
