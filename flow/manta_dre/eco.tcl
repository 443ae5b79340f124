source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# net names that clash with a cell
# Run F2's clock trunk gave each buffer's output net the buffer's own name, which a
# Verilog reader rejects in the final netlist. Such a net takes the name that the
# clock tree stage now gives it.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_out
    incr renamed
  }
}
if {$renamed} {
  utl::info FLW 975 "$renamed nets renamed, away from the names of cells"
  file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_before_eco.odb
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
}

# timing on the extracted wires, each corner annotated on its own
# The extraction runs in a session that writes no database after it, because a DEF
# written after it had lost most of the router's patches (the bank's run L3).
set spef $::env(OBJECTS_DIR)/5_route_eco.spef
if {[env_var_equals ECO_STEP extract]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

proc worst_slacks {} {
  set slacks {}
  foreach corner $::env(CORNERS) {
    dict set slacks $corner [list [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
  }
  return $slacks
}

set before [worst_slacks]
utl::info FLW 970 "routed worst setup and hold slack by corner: $before"
set violated 0
dict for {corner slacks} $before {
  lassign $slacks setup hold
  if {$setup < 0 || $hold < 0} {
    set violated 1
  }
}
if {!$violated} {
  utl::info FLW 971 "no setup or hold violation on the routed database, so nothing is repaired"
  exit
}
if {[env_var_equals ECO_REPAIR 0]} {
  utl::warn FLW 974 "The misses stay: ECO_REPAIR is 0, and nothing is repaired."
  exit
}

# repair
# The fill cells give way, the repaired cells are legalized, and only the nets whose
# pins changed or moved are routed again.
set block [ord::get_db_block]
set locations {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}
remove_fillers
global_route -start_incremental
repair_timing_helper
detailed_placement
check_placement -verbose

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [dict get $locations $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 972 "[dict size $touched] nets are routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 -droute_end_iter 20
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {!$renamed} {
  file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_before_eco.odb
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# figures of the written database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/5_route_eco_after.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/5_route_eco_after.spef
}
utl::info FLW 973 "worst setup and hold slack by corner after the fix: [worst_slacks]"
