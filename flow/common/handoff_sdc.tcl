source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# final extraction at every corner
# The port budgets refer to the register nearest the mean clock arrival at every
# corner loaded, so all three are loaded and the SDC holds for each.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# mode, as sign-off sets it
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
foreach {name value} $::env(HANDOFF_MODE_VARS) {
  set ::env($name) $value
  set ::$name $value
}

set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_MODE_SDC) {
  read_sdc $sdc
}

write_sdc -no_timestamp $::env(HANDOFF_LEVEL_DIR)/$::env(DESIGN_NAME)_$::env(HANDOFF_MODE).sdc
