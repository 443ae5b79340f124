# last misses, each repaired on the extraction of the routed database
# The resizer's repairs time every net that they touch on placement estimates, which
# fall short of the top's extraction: run F15's second ECO round ended at +5 ps on them
# and routed to -46.0 ps, and its slew repair left 52 pins over the limit at SS. This
# round edits only what the extraction names:
#   1. the driver of a net over the slew limit takes a larger size of its own function
#      and flavor, chosen by trying each size with the extraction kept (eco_size.tcl);
#   2. a net that no size serves gets new cells, judged on the placement estimates of
#      their new nets against three quarters of the limit, since those estimates fall
#      short on long top nets: a net of many loads whose driver is already the largest,
#      and any such net on a failing setup path, gets copies of its driver for the
#      loads farther from it, and any other net buffers halfway to its loads;
#   3. the cells on each failing setup path take larger sizes or faster flavors where
#      that gains on the path's endpoint, again by swaps;
#   4. an endpoint that misses hold gets a buffer at its pin, one at a time.
# Then the new and resized cells are legalized with every other cell locked, and the
# nets that they touch are routed again, as in the ECO stage (eco.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $::env(DONT_USE_CELLS)
if {[env_var_exists_and_non_empty ECO_TIMING_TCL]} {
  source $::env(ECO_TIMING_TCL)
}
set retry $::env(RESULTS_DIR)/5_eco_retry.odb
file delete -force $retry
set ::eco_round [expr {[env_var_exists_and_non_empty ECO_ROUND] ? $::env(ECO_ROUND) : 1}]
source $::env(FLOW_COMMON_DIR)/eco_route.tcl
source $::env(FLOW_COMMON_DIR)/eco_common.tcl
source $::env(FLOW_COMMON_DIR)/eco_size.tcl

# the extraction that a session of its own wrote from this database (ECO_STEP=extract)
set spef $::env(OBJECTS_DIR)/5_eco_before.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set clock_slew_limit 60.0
set typical [list [sta::find_scene typical]]

# Setup and hold are repaired to 5 ps past zero, as in the ECO stage, and slew to 95% of
# the limit. On run F15 the flow's extraction named the same 100 pins over the limit as
# sign-off's three corners, with the same slews (368.6 ps at _15704_/A2 at FF in both);
# the margin is for the nets that are routed again.
set setup_margin 5.0
set hold_margin 5.0
set slew_margin 0.95
set new_net_margin 0.75

lassign [report_state "Routed database" $typical $clock_slew_limit] setup hold slews clock_pins
if {[env_var_equals ECO_REPAIR 0]} {
  utl::info FLW 1090 "ECO_REPAIR is 0: the routed database is not changed."
  exit
}

# pins over a slew limit, with the limit of each, from the checker's own report; every
# line with VIOLATED must parse
proc slew_violations {} {
  set report $::env(REPORTS_DIR)/5_eco_fix_slew.txt
  report_check_types -max_slew -violators -digits 3 > $report
  set found {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[string first VIOLATED $line] < 0} {
      continue
    }
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin limit slew]} {
      utl::error FLW 1091 "Slew report line not understood: $line"
    }
    dict set found $pin [list $limit $slew]
  }
  close $file
  return $found
}

proc db_pin {name} {
  set found [get_pins -quiet $name]
  if {![llength $found]} {
    utl::error FLW 1092 "The timer names pin $name, which is not in the design."
  }
  return [sta::sta_to_db_pin $found]
}

# the net of a pin or of a top-level port that the slew report names
proc violator_net {name} {
  if {[llength [get_pins -quiet $name]]} {
    return [[db_pin $name] getNet]
  }
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 1101 "The timer names pin or port $name, which is not in the design."
  }
  return [$bterm getNet]
}

# whether the report names a pin of a partition, whose limit is the partition's own
proc partition_pin {name} {
  if {![llength [get_pins -quiet $name]]} {
    return 0
  }
  return [[[[db_pin $name] getInst] getMaster] isBlock]
}

# the timer's names of a net's load pins; the database escapes the brackets of names
# from generate blocks, and the timer does not
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    }
  }
  return $loads
}

# slew misses among the given pins
proc misses_among {pins} {
  set violations [slew_violations]
  set left {}
  foreach pin $pins {
    if {[dict exists $violations $pin]} {
      lappend left $pin
    }
  }
  return $left
}

set stats [dict create resized 0 buffered 0 cloned 0 hold 0]
set buffer_index 0

# The checks take 95% of the design's slew limit, the largest limit that the report
# names outside the partitions' pins; a partition's input pins keep their own, lower
# limit. On run F18's third round's routed database the report named three pins, all
# of partitions (100 ps), and a design limit taken from them put 25,362 pins over 95 ps.
set design_limit ""
dict for {pin item} [slew_violations] {
  lassign $item limit slew
  if {[partition_pin $pin]} {
    continue
  }
  if {$design_limit eq "" || $limit > $design_limit} {
    set design_limit $limit
  }
}
if {$design_limit eq ""} {
  set design_limit 320.0
}
set_max_transition [expr {$slew_margin * $design_limit}] [current_design]
set margin_misses [sta::max_slew_violation_count]
if {$margin_misses == 0 && $setup >= $setup_margin && $hold >= $hold_margin} {
  utl::info FLW 952 "Nothing to repair; the routed database stays as it is."
  exit
}
utl::info FLW 1094 [format "%d pins over %.1f ps or a partition pin's limit, setup %.1f ps, hold %.1f ps." \
  $margin_misses [expr {$slew_margin * $design_limit}] $setup $hold]

remove_fillers
set cells_before [cell_state $block]
set pins_before [net_pins $block]
global_route -start_incremental

# nets over the limit, by name, outside the clocks
proc slew_nets {} {
  set nets {}
  dict for {pin item} [slew_violations] {
    set net [violator_net $pin]
    if {[$net getSigType] ne "CLOCK"} {
      dict set nets [$net getName] 1
    }
  }
  return [dict keys $nets]
}

# 1. Driver sizes for slew, on the extraction. No estimate has been made yet, so the
# nets keep their extracted parasitics through every swap.
# A second pass takes the nets that the first pass's larger inputs pushed over.
set unsized {}
for {set pass 0} {$pass < 2} {incr pass} {
  foreach name [slew_nets] {
    if {$name in $unsized} {
      continue
    }
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    set loads [net_loads $net]
    if {$driver eq "NULL" || ![eco_size_resizable [$driver getInst]]} {
      lappend unsized $name
      continue
    }
    # A net whose loads see more than twice its driver's slew is mostly wire, which a
    # size predicted on the extraction does not hold once the net is routed again:
    # run F18's fourth round took net15669's driver from BUFx3 to BUFx4 for a predicted
    # pass, and its route left the load 139 um away at 359.4 ps at SS, with 110.3 ps
    # at the driver's pin. Such a net goes to the new cells.
    set load_slew 0.0
    foreach pin [misses_among $loads] {
      set load_slew [expr {max($load_slew, [get_property [get_pins $pin] slew_max])}]
    }
    set driver_pin [get_pins [string map {\\ ""} [[$driver getInst] getName]]/[[$driver getMTerm] getName]]
    if {$load_slew > 2.0 * [get_property $driver_pin slew_max]} {
      utl::info FLW 1102 [format "Net %s: %.1f ps at its loads, %.1f ps at its driver's pin; it is not resized." \
        $name $load_slew [get_property $driver_pin slew_max]]
      lappend unsized $name
      continue
    }
    set inst [$driver getInst]
    set original [$inst getMaster]
    set fixed 0
    foreach master [eco_size_larger $original] {
      $inst swapMaster $master
      if {![llength [misses_among $loads]]} {
        set fixed 1
        break
      }
    }
    if {$fixed} {
      utl::info FLW 1095 "Net $name: driver [$inst getName] resized from [$original getName] to [[$inst getMaster] getName]."
      dict incr stats resized
    } else {
      $inst swapMaster $original
      lappend unsized $name
    }
  }
}

report_state "Driver sizes for slew, on the extraction" $typical $clock_slew_limit

# 2. New cells. Their nets are estimated from placement, and the extraction is read over
# the estimate again for every net that stays as it is.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# A net whose driver is already the largest and has eight loads or more is mostly
# load: a copy of its driver takes the part of its loads farther from it. Any other net
# is mostly wire (run F15: 117 to 201 um from a BUFx3 or a partition's pin, which no
# size of the driver served): its missing loads get a buffer halfway between the driver
# and their center, and again halfway along the new net while it still misses, three
# buffers at most. Each new net is judged against three quarters of the limit.
set_max_transition [expr {$new_net_margin * $design_limit}] [current_design]

proc pin_xy {iterm_or_bterm} {
  if {[catch {$iterm_or_bterm getAvgXY} found]} {
    lassign [$iterm_or_bterm getFirstPinLocation] found x y
  } else {
    lassign $found found x y
  }
  return [list $x $y]
}

proc repeat_toward {block net loads} {
  global buffer_index stats
  for {set count 0} {$count < 3} {incr count} {
    set missing [misses_among $loads]
    if {![llength $missing]} {
      return
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set driver [lindex [$net getBTerms] 0]
    }
    lassign [pin_xy $driver] driver_x driver_y
    set xs {}
    set ys {}
    foreach pin $missing {
      lassign [pin_xy [db_pin $pin]] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {($driver_x + [tcl::mathop::+ {*}$xs] / double([llength $xs])) / 2.0}]
    set y [expr {($driver_y + [tcl::mathop::+ {*}$ys] / double([llength $ys])) / 2.0}]
    incr buffer_index
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets -of_objects [get_pins [lindex $missing 0]]] \
      -load_pins [get_pins $missing] -location [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]] \
      -buffer_name eco_fix_buf$buffer_index -net_name eco_fix_buf${buffer_index}_net
    # the buffer's name as the resizer gave it, from the net that now reaches the loads
    set new_net [[db_pin [lindex $missing 0]] getNet]
    set buffer [[$new_net getFirstOutput] getInst]
    foreach cell {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
      if {![llength [misses_among $missing]]} {
        break
      }
      replace_cell [$buffer getName] $cell
    }
    dict incr stats buffered
    utl::info FLW 1093 "Net [$net getName]: [llength $missing] loads on [[$buffer getMaster] getName] [$buffer getName]\
      at ([format %.1f [ord::dbu_to_microns [expr {round($x)}]]], [format %.1f [ord::dbu_to_microns [expr {round($y)}]]]),\
      [llength [misses_among $missing]] of them over the tighter limit."
    set net $new_net
    set loads $missing
  }
}

# A net on a failing setup path with 32 loads or more whose driver is already the
# largest is split the same way, since each swap of one of its loads reroutes it whole:
# on run F16 the 145 loads of such a net behind the east half line read 355 ps of slew
# after twenty of them were resized and the net was routed again, against 265 ps before,
# and setup fell from a predicted +5.1 ps to -18.7 ps.
set heavy {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max $setup_margin] {
  foreach path_pin [[$path_end path] pins] {
    if {[catch {sta::sta_to_db_pin $path_pin} iterm] || $iterm eq "NULL" || $iterm eq "" || ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [net_loads $net]] >= 32} {
      dict set heavy [$net getName] 1
    }
  }
}
foreach name [dict keys $heavy] {
  set net [$block findNet $name]
  set inst [[$net getFirstOutput] getInst]
  if {[eco_size_resizable $inst] && ![llength [eco_size_larger [$inst getMaster]]]} {
    clone_driver $block $net $inst [expr {max([sink_spread $net $inst] / 2.0, 2.0)}] SIGNAL
    dict incr stats cloned
    set unsized [lsearch -all -inline -not -exact $unsized $name]
  }
}

set repeat {}
foreach name $unsized {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  set loads [net_loads $net]
  if {![llength [misses_among $loads]]} {
    continue
  }
  if {$driver ne "NULL" && [eco_size_resizable [$driver getInst]] && [llength $loads] >= 8} {
    set inst [$driver getInst]
    clone_driver $block $net $inst [expr {max([sink_spread $net $inst] / 2.0, 2.0)}] SIGNAL
    dict incr stats cloned
  } else {
    lappend repeat $name
  }
}
# The copies are made in the database, past the resizer, whose estimate then no longer
# matches the nets (EST-0104 at the next buffer in a trial on run F16's database), so
# the estimate is made again and the extraction read over it, before any buffer. The
# nets that lost loads to a copy keep their extraction, with the wire to those loads.
if {[dict get $stats cloned]} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
foreach name $repeat {
  repeat_toward $block [$block findNet $name] [net_loads [$block findNet $name]]
}
set_max_transition [expr {$slew_margin * $design_limit}] [current_design]

# Setup by sizes, after the new cells, so that the paths through the copied drivers are
# judged on their new nets. The nets that stay as they are keep their extraction, and a
# swap leaves each net's parasitics as they were read or estimated.
dict incr stats resized [eco_size_setup [list find_timing_paths -path_delay max -group_path_count 50 \
  -endpoint_path_count 1 -slack_max $setup_margin] $setup_margin 1]
report_state "Sizes for setup" $typical $clock_slew_limit

# hold: a buffer at each endpoint pin that misses, one at a time, while setup there keeps
# its margin
set hold_cell BUFx2_ASAP7_75t_R
set hold_pins [lmap path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
  -slack_max $hold_margin] {[$path_end vertex] pin}]
foreach pin $hold_pins {
  for {set count 0} {$count < 3} {incr count} {
    set hold [eco_size_endpoint_slack $pin min]
    if {$hold >= $hold_margin} {
      break
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    incr buffer_index
    set buffer eco_fix_hold$buffer_index
    insert_buffer -buffer_cell $hold_cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $buffer -net_name ${buffer}_net
    dict incr stats hold
    utl::info FLW 1097 [format "Hold at %s: %.1f ps, then %.1f ps with %s (setup %.1f ps)" [get_full_name $pin] $hold \
      [eco_size_endpoint_slack $pin min] $buffer [eco_size_endpoint_slack $pin max]]
  }
}

# the checks return to the design's own limits
set_max_transition $design_limit [current_design]
report_state "Edited database, new nets estimated" $typical $clock_slew_limit
utl::info FLW 1098 "[dict get $stats resized] cells resized, [dict get $stats buffered] nets buffered,\
  [dict get $stats cloned] drivers copied, [dict get $stats hold] hold buffers."
if {[env_var_equals ECO_FIX_DRY 1]} {
  report_check_types -max_slew -violators -digits 3
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
  utl::info FLW 1099 "ECO_FIX_DRY is 1: the database is not written."
  exit
}

legalize_and_reroute $block $cells_before $pins_before "last misses on the extraction"
route_changed_nets $block $retry
finish_routed $typical $clock_slew_limit
