source $::env(SCRIPTS_DIR)/load.tcl
set retry $::env(RESULTS_DIR)/5_eco_retry.odb
# A retry session keeps its database until its route has ended, so that a session
# stopped from outside can be followed by another on the same database.
if {[env_var_equals ECO_STEP route]} {
  load_design 5_eco_retry.odb 5_route.sdc
} else {
  load_design 5_route.odb 5_route.sdc
  file delete -force $retry
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
# The flow's load script leaves the list of cells not to use to each stage's script,
# and without it the first ECO round of run L6 placed an HB1xp67 cell.
set_dont_use $::env(DONT_USE_CELLS)
# timing settings of the level's own for the repairs (ECO_TIMING_TCL)
if {[env_var_exists_and_non_empty ECO_TIMING_TCL] && ![env_var_equals ECO_STEP extract]} {
  source $::env(ECO_TIMING_TCL)
}
set spef $::env(OBJECTS_DIR)/5_eco_before.spef

# Extraction runs in a session of its own that writes no database. After it, a DEF of
# the routed bank held 1,271 of the router's 57,497 patches, and a detailed route
# started in that session diverged (run L3).
if {[env_var_equals ECO_STEP extract]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}
if {![env_var_equals ECO_STEP route]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Flip-flop clock pins are held to the specification's 60 ps at the typical corner.
# Macro clock pins are not judged.
set clock_slew_limit 60.0
set typical [list [sta::find_scene typical]]

# Setup is repaired 5 ps past zero and hold 8 ps past zero. Sign-off read the bank's
# output 4 ps worse than the flow's extraction (run L4), flat timing at the top takes up
# to 6 ps of hold from a partition, and the wires that the repair adds are timed on
# estimates until they are routed.
set setup_margin 5.0
set hold_margin 8.0

# A level may run the stage more than once (ECO_ROUND counts from 1), each round on the
# extraction of the database that the round before routed. A round with
# ECO_CLOCK_BALANCE = 0 leaves the clock elements' balance as it stands.
set ::eco_round [expr {[env_var_exists_and_non_empty ECO_ROUND] ? $::env(ECO_ROUND) : 1}]

source $::env(FLOW_COMMON_DIR)/eco_route.tcl
source $::env(FLOW_COMMON_DIR)/eco_common.tcl

if {[env_var_equals ECO_STEP route]} {
  route_changed_nets $block $retry
  finish_routed $typical $clock_slew_limit
  exit
}

# A level with a clock balance of its own (ECO_CLOCK_TCL) defines eco_clock_offset and
# eco_clock_balance, and its elements are balanced again on the extracted wires first.
set clock_offset 0.0
if {[env_var_exists_and_non_empty ECO_CLOCK_TCL]} {
  source $::env(ECO_CLOCK_TCL)
  set clock_offset [eco_clock_offset]
}

lassign [report_state "Routed database" $typical $clock_slew_limit] setup hold slews clock_pins
if {$slews > 0} {
  report_check_types -max_slew -violators -digits 1
}
set repairs {}
if {$slews > 0} {
  lappend repairs "slew"
}
if {[llength $clock_pins]} {
  lappend repairs "clock slew"
}
if {$setup < $setup_margin || $hold < $hold_margin} {
  lappend repairs "timing"
}
if {$clock_offset > 12.0 && ![env_var_equals ECO_CLOCK_BALANCE 0]} {
  lappend repairs "clock balance"
}
if {![llength $repairs]} {
  utl::info FLW 952 "Nothing to repair; the routed database stays as it is."
  exit
}
if {[env_var_equals ECO_REPAIR 0]} {
  utl::warn FLW 954 "The misses stay ([join $repairs {, }]): ECO_REPAIR is 0, and the routed database is not changed."
  exit
}

remove_fillers
set cells_before [cell_state $block]
set pins_before [net_pins $block]
global_route -start_incremental

# The resizer times the nets that it makes or changes on its own wire estimate. Without
# one it took each new buffer's net as free of wire, and the bank's first ECO of run L6
# left 21 slew misses of up to 485 ps at SS where it had found 2. So the placement
# estimate is made first, and the extraction is read over it: the nets that stay as they
# are keep their extracted wires, and those that the repairs touch are estimated again.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

if {"clock balance" in $repairs} {
  eco_clock_balance
}

# signal slew on the extracted wires
if {"slew" in $repairs} {
  repair_design -verbose
}

# A clock leaf that also drives macro clock pins gives them a buffer of its own, of the
# leaf's size, beside the pins. A leaf of flip-flops alone gets a stronger driver, or,
# where its flip-flops spread wider than a stronger driver can serve, a copy of its
# driver for each further group of them. A BUFx12 leaf of the top's gated APB request clock drove nine
# flip-flops over 101.5 um and reached 188.2 ps at TT (run F11), mostly in the wire. The
# copies hang from the same net as the driver, so that every group keeps the leaf's
# insertion, and each stands at the center of its flip-flops.
set clone_spread 40.0

# The timer names nets in generate blocks without the database's escapes, so each
# pin's net is taken from the database.
set clock_nets {}
foreach item $clock_pins {
  dict set clock_nets [[[lindex $item 3] getNet] getName] 1
}
foreach net_name [dict keys $clock_nets] {
  set net [$block findNet $net_name]
  set driver "NULL"
  set macro_pins {}
  set x 0
  set y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lassign [$iterm getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
  }
  if {$driver eq "NULL"} {
    utl::warn FLW 955 "Clock net $net_name has no driving cell and is left as it is."
    continue
  }
  set buffer_cell [[$driver getMaster] getName]
  if {[llength $macro_pins]} {
    set count [llength $macro_pins]
    set location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets $net_name] -load_pins $macro_pins \
      -location $location -buffer_name eco_macro_clkbuf -net_name eco_macro_clknet
    utl::info FLW 956 "Clock net $net_name: $count macro clock pins moved onto a $buffer_cell of their own."
  } elseif {[sink_spread $net $driver] > $clone_spread} {
    clone_driver $block $net $driver $clone_spread CLOCK
  } elseif {$buffer_cell eq "BUFx24_ASAP7_75t_L"} {
    # A leaf driver that is already the largest moves to the center of its sinks. Run
    # F14's BUFx24 leaf of the APB request clock stood 8 to 31 um west of its eleven
    # flip-flops, and its routed net, 27 fF of wire, gave 137.5 ps at TT.
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $driver} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
    $driver setLocation [expr {round([center $sinks 1])}] [expr {round([center $sinks 2])}]
    utl::info FLW 964 "Clock net $net_name: driver [$driver getName], already $buffer_cell, moved to the center of its [llength $sinks] sinks."
  } else {
    replace_cell [$driver getName] BUFx24_ASAP7_75t_L
    utl::info FLW 957 "Clock net $net_name: driver [$driver getName] resized from $buffer_cell to BUFx24_ASAP7_75t_L."
  }
}

# setup and hold
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {$setup < $setup_margin || $hold < $hold_margin} {
  repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100 -verbose
}

legalize_and_reroute $block $cells_before $pins_before [join $repairs {, }]

route_changed_nets $block $retry
finish_routed $typical $clock_slew_limit
