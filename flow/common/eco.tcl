source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# extraction, annotated once for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/5_eco_before.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Only a setup or hold miss is repaired, because the incremental detailed route
# below has not converged on a partition (run L3 of the bank). A repair leaves 6 ps
# of hold, which flat timing at the top can take from a partition.
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
set hold_margin 6
utl::info FLW 951 "Routed database: setup [format %.1f $setup_before] ps, hold [format %.1f $hold_before] ps."
if {$setup_before >= 0 && $hold_before >= 0} {
  utl::info FLW 952 "Nothing to repair; the routed database stays as it is."
  exit
}
if {!$::env(ECO_REPAIR)} {
  utl::warn FLW 954 "The misses stay: ECO_REPAIR is 0, and the routed database is not changed."
  exit
}

# cells as they stand
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair on the extracted parasitics
global_route -start_incremental
repair_timing -setup_margin 0 -hold_margin $hold_margin -repair_tns 100 -verbose
detailed_placement
check_placement -verbose

# Every net of a new, resized or moved cell loses its wires, so that the router
# connects its pins again.
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 953 "ECO changed $changed cells and reroutes [dict size $nets] nets."
global_route -end_incremental

# detailed route, fill and supplies
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_before_eco.odb
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
