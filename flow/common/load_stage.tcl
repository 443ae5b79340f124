# A stage's database (REPORT_STAGE) with its constraints and parasitics, for the reports.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb [expr {$stage eq "6_final" ? "6_final.sdc" : "$stage.sdc"}]
set_propagated_clock [all_clocks]

# parasitics
# The final database is timed on its extraction, read once for each corner, so that
# the fast corner gets its own annotation as in sign-off.
if {$stage eq "6_final"} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
