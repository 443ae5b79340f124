source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

# The view is written from the level's SDC without its driving cells, because
# write_timing_model would count a driver's delay into every arc of the view.
set corner [lindex $::env(CORNERS) 0]
set sdc [open $::env(LEVEL_SDC)]
set constraints [regsub -all -line {^\s*set_driving_cell\M.*$} [read $sdc] {}]
close $sdc
file mkdir $::env(PARTITION_VIEWS)
set view_sdc $::env(PARTITION_VIEWS)/$::env(DESIGN_NAME)_$corner.sdc
set copy [open $view_sdc w]
puts $copy $constraints
close $copy
set ::clock_tree_built 1
read_sdc $view_sdc

source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(PARTITION_VIEWS)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(PARTITION_VIEWS)/$::env(DESIGN_NAME).lef
}
