source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb
set corner [lindex $::env(CORNERS) 0]

# parasitics
# The final database has its extraction. Earlier ones, from which the top can start
# ahead of the partition's detailed route, are timed on the global route's or the
# placement's estimate.
set spef $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
proc annotate {spef} {
  if {[file exists $spef]} {
    read_spef $spef
  } elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
  } elseif {$::env(VIEW_SOURCE) ne "6_final"} {
    estimate_parasitics -placement
  } else {
    utl::error FLW 971 "no extraction in $::env(VIEW_SOURCE)"
  }
}
source $::env(LAYER_PARASITICS_FILE)
annotate $spef

# The view is written from the level's SDC without its driving cells, because
# write_timing_model would count a driver's delay into every arc of the view.
set sdc [open $::env(LEVEL_SDC)]
set constraints [regsub -all -line {^\s*set_driving_cell\M.*$} [read $sdc] {}]
close $sdc
set view_sdc $::env(OBJECTS_DIR)/view_$corner.sdc
set copy [open $view_sdc w]
puts $copy $constraints
close $copy
set ::clock_tree_built 1
read_sdc $view_sdc

# The SDC's output loads were set after the first annotation, which they spoil.
annotate $spef

file mkdir $::env(PARTITION_VIEWS)
source $::env(FLOW_COMMON_DIR)/port_insertion.tcl
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(PARTITION_VIEWS)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(PARTITION_VIEWS)/$::env(DESIGN_NAME).lef
}
