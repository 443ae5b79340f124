# port budgets count from the mean clock arrival, which exists once the tree is built
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
source $::env(DESIGN_DIR)/clock_balance.tcl

# balance at the taps
report_clock_balance "after the tree"
balance_clocks {
  detailed_placement
  estimate_parasitics -placement
}
report_clock_balance "balanced"

# the reference registers of the port budgets move with the tree
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
report_clock_skew -digits 1 > $::env(REPORTS_DIR)/4_clock_skew.txt
report_clock_latency -digits 1 > $::env(REPORTS_DIR)/4_clock_latency.txt

# Every input has a minimum delay of 0 from the mean clock arrival, and the derates of
# the port register's and the reference register's clock paths after the spine come
# back as hold time, more in all than the default cap on new buffers allows.
repair_timing_helper -max_buffer_percent 40

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_balance "after repair"
