# partition clocks on the global route
# On the route's parasitics the partitions' trunk is slower than its placement estimate,
# by about 20 ps a stage (run F2), so the partitions are balanced again here, before
# any repair. The stage's SDC is written flat, without the clock arrival procedures.
source /opt/signoff/sdc.tcl
source $::env(DESIGN_DIR)/partition_clocks.tcl
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_partition_clocks

# Each round's buffers are legalized and routed before the next measurement.
set refresh {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
global_route -start_incremental
pad_partitions $refresh 1
lead_registers $refresh
detailed_placement
global_route -end_incremental

# the reference registers of the port budgets move with the tree
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -global_routing
report_partition_clocks

# repair, as the stage does when it is not skipped
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Setup only. Hold repair on the route's estimate mended 10 of 1,371 endpoints in three
# minutes (run F2), so the hold misses that the route adds are left to the ECO stage.
repair_timing_helper -setup -max_buffer_percent 40
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_partition_clocks
