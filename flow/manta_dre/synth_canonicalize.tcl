source $::env(FLOW_COMMON_DIR)/synth_clock_gate.tcl

# The partitions are hardened with their default parameters, and the netlist readers of
# the later steps take no parameter on a macro instance, so the black boxes lose theirs.
# The front end also lists generate variables among a black box's parameters, so the
# names are read from the cells themselves.
foreach partition {dre_bank dre_ring} {
  set listing $::env(OBJECTS_DIR)/${partition}_parameters.txt
  tee -q -o $listing dump t:$partition
  set handle [open $listing]
  set names {}
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [read $handle]] {
    lappend names $name
  }
  close $handle
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$partition
  }
}
