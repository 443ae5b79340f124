# clock balance on the global route
# The taps are balanced again on the route's parasitics, before any repair. The stage's
# SDC is written flat, without the clock arrival procedures.
source /opt/signoff/sdc.tcl
source $::env(DESIGN_DIR)/clock_balance.tcl
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_clock_balance "on the global route"

# Each round's buffers are legalized and routed before the next measurement.
# Up to three passes: the last pads are chosen by trial on parasitics that the
# incremental route then changes, since it routes again the shared leaf nets above the
# new pads. In run F9 one pass left three gate copies 55 ps early after the refresh; in
# run F10 a second pass on the refreshed route brought that to 29.4 ps, on one element,
# so a third pass measures once more and pads what is still early. Run F4's further passes chased an overshoot (49, 52 and 33 ps), which the
# pass now corrects itself (FLW-1068); the second pass runs only while an element is
# more than 12 ps early.
global_route -start_incremental
balance_clocks {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  global_route -start_incremental
} 8.0 3
detailed_placement
global_route -end_incremental

# the reference registers of the port budgets move with the tree
# A cell swapped while the route's parasitics are loaded leaves the estimator in a
# state that rejects the next estimate or repair (EST-0104), until it estimates from
# placement once, as the balance's refresh above also does.
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
estimate_parasitics -global_routing
report_clock_balance "balanced on the global route"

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
report_clock_balance "after repair on the global route"
