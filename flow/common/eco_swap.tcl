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
if {[dict size $swapped]} {
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
}
