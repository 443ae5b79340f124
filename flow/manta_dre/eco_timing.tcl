# partitions' outputs at the fast corner
# Flat timing of run F14 read the hold paths from u_bank1's outputs about 15 ps earlier
# than the partition's fast view did (rdq_line[15] into u_read_request: -10.0 ps flat,
# +5.4 ps on the view), and the ECO stage repairs on the views. An early derate of 0.88
# in place of 0.95 on the partitions' cells brought that path to -9.95 ps on the views,
# so the stage repairs hold against it. Sign-off keeps the SDC's derates.
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [$inst getName]
  }
}
set_timing_derate -early 0.88 -cell_delay [get_cells $partitions]
utl::info FLW 1081 "Early cell derate 0.88 on [llength $partitions] partitions for the ECO's repairs."
