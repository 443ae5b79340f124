# last slew misses, by threshold flavor
# A net that still misses the slew limit after the ECO stage's route gets its driver
# swapped to the next faster flavor of the same cell (RVT to LVT, LVT to SLVT), twice at
# most. The flavors share their footprint and pins, so the routed wires stay as they are
# and nothing is routed again. The session reads the extraction that a session of its
# own wrote from the same database, and writes the database only when a cell changed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set spef $::env(OBJECTS_DIR)/5_eco_before.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set block [ord::get_db_block]
set db [ord::get_db]
if {[env_var_exists_and_non_empty ECO_TIMING_TCL]} {
  source $::env(ECO_TIMING_TCL)
}

proc faster {master} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master]} {
      return [string range $master 0 end-[string length $from]]$to
    }
  }
  return ""
}

# pins over the limit, from the checker's own report
proc slew_violators {} {
  set report $::env(REPORTS_DIR)/5_eco_swap_slew.txt
  report_check_types -max_slew -violators -digits 1 > $report
  set pins {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $file
  return $pins
}

set swapped {}
set start [sta::max_slew_violation_count]
if {[env_var_equals ECO_REPAIR 0]} {
  utl::info FLW 1072 "slew misses: $start, left as they are (ECO_REPAIR is 0)"
  exit
}
for {set round 0} {$round < 2} {incr round} {
  set pins [slew_violators]
  if {![llength $pins]} {
    break
  }
  set drivers {}
  foreach pin $pins {
    set found [get_pins -quiet $pin]
    if {![llength $found]} {
      utl::error FLW 1073 "The slew report names pin $pin, which is not in the design."
    }
    set driver [[[sta::sta_to_db_pin $found] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict set drivers [[$driver getInst] getName] 1
    }
  }
  set changed 0
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set next [faster $master]
    if {$next eq "" || [$db findMaster $next] eq "NULL"} {
      utl::warn FLW 1070 "$name ($master) drives a net over the slew limit and has no faster flavor."
      continue
    }
    replace_cell $name $next
    utl::info FLW 1071 "$name: $master to $next"
    dict set swapped $name $next
    incr changed
  }
  if {!$changed} {
    break
  }
}
set left [sta::max_slew_violation_count]
utl::info FLW 1072 "slew misses: $start before, $left after [dict size $swapped] flavor swaps"

# last setup misses, by threshold flavor
# The logic cells on each path that misses setup go to the next faster flavor, in
# rounds, with the extraction kept. The resizer's own repair re-estimates every net
# that it touches from placement, and on run F14's top that estimate gave a second ECO
# round +5.0 ps where the routed wires read -73.1 ps. A swap is made by the database
# itself, so the nets keep their extracted parasitics. Registers, clock cells and
# partitions keep their cells (eco_size.tcl), and a round's swaps on a path that then
# misses hold are taken back.
source $::env(FLOW_COMMON_DIR)/eco_size.tcl

set setup_start [sta::worst_slack -max]
set setup_swapped {}
for {set round 0} {$round < 4} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.0]
  if {![llength $ends]} {
    break
  }
  set round_swaps {}
  foreach path_end $ends {
    foreach name [eco_size_path_cells $path_end] {
      if {[dict exists $round_swaps $name]} {
        continue
      }
      set inst [$block findInst $name]
      if {![eco_size_resizable $inst]} {
        continue
      }
      set master [[$inst getMaster] getName]
      set next [faster $master]
      if {$next eq "" || [$db findMaster $next] eq "NULL"} {
        continue
      }
      $inst swapMaster [$db findMaster $next]
      dict set round_swaps $name $master
    }
  }
  if {![dict size $round_swaps]} {
    break
  }
  set undone 0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.0] {
    foreach name [eco_size_path_cells $path_end] {
      if {[dict exists $round_swaps $name]} {
        set inst [$block findInst $name]
        $inst swapMaster [$db findMaster [dict get $round_swaps $name]]
        dict unset round_swaps $name
        incr undone
      }
    }
  }
  dict for {name master} $round_swaps {
    dict set setup_swapped $name [[[$block findInst $name] getMaster] getName]
  }
  utl::info FLW 1074 [format "setup round %d: %d cells swapped, %d taken back for hold, setup %.1f ps, hold %.1f ps" \
    $round [dict size $round_swaps] $undone [sta::worst_slack -max] [sta::worst_slack -min]]
}
utl::info FLW 1075 [format "setup: %.1f ps before, %.1f ps after %d flavor swaps" \
  $setup_start [sta::worst_slack -max] [dict size $setup_swapped]]

if {[dict size $swapped] || [dict size $setup_swapped]} {
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
}
