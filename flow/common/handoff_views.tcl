# liberty and abstract
# At the top, PARTITION_VIEWS names the partitions' views that the session reads, so
# the hand-off folder is given to the view script here and not on make's command line.
if {$::env(HANDOFF_STEP) eq "liberty"} {
  set ::env(PARTITION_VIEWS) $::env(HANDOFF_LEVEL_DIR)

  # The view script reads a copy of the SDC's text without its set_driving_cell lines.
  # An SDC that sources another from its own folder would not find it from the copy,
  # and the sourced file would keep its driving cells. The copy therefore sources the
  # SDC where it stands, and set_driving_cell does nothing in this session.
  set level_sdc $::env(OBJECTS_DIR)/handoff_level.sdc
  set stream [open $level_sdc w]
  puts $stream "source [file normalize $::env(LEVEL_SDC)]"
  close $stream
  set ::env(LEVEL_SDC) $level_sdc
  proc set_driving_cell {args} {}

  source $::env(FLOW_COMMON_DIR)/partition_views.tcl
} elseif {$::env(HANDOFF_STEP) eq "sdc"} {
  source $::env(FLOW_COMMON_DIR)/handoff_sdc.tcl
} else {
  error "HANDOFF_STEP is $::env(HANDOFF_STEP), neither liberty nor sdc"
}
