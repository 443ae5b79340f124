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
# Input edges
# The view's setup and hold checks are single values, with no input slew index, and
# the top drove partition inputs with edges of up to 2.27 ns at SS (run F12 on its
# global route; 1.88 ns routed in run F11) where the partition was timed with a BUFx4
# at each input: the top's timing on the views then missed what a slow edge costs
# inside the partition (-36.2 ps on the views against -208.9 ps flat in run F11).
# So every data input of the view carries a max_transition, which the top's slew
# repair and the electrical check keep, and its setup checks are characterized at that
# edge, its hold checks at a sharp one: either check is then the worse of the two ends
# of the range that the top may drive.
set input_slew_limit 100.0
set data_inputs [all_inputs -no_clocks]
set data_names {}
foreach port $data_inputs {
  dict set data_names [get_full_name $port] 1
}
set view $::env(PARTITION_VIEWS)/$::env(DESIGN_NAME)_$corner.lib
set_input_transition 0 $data_inputs
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view.hold
set_input_transition $input_slew_limit $data_inputs
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view.setup
proc read_lines {path} {
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  return $lines
}
set hold_lines [read_lines $view.hold]
set setup_lines [read_lines $view.setup]
if {[llength $hold_lines] != [llength $setup_lines]} {
  utl::error FLW 972 "the views at both input edges differ in form ([llength $hold_lines] and [llength $setup_lines] lines)"
}
set merged {}
set type ""
set setup_arcs 0
set limits 0
set index -1
foreach hold_line $hold_lines setup_line $setup_lines {
  incr index
  if {[regexp {^\s*timing_type : (\S+);} $hold_line -> type] && $type eq "setup_rising"} {
    incr setup_arcs
  }
  if {[regexp {^\s*timing\(\) \{} $hold_line]} {
    set type ""
  }
  if {$type eq "setup_rising"} {
    lappend merged $setup_line
  } else {
    if {$hold_line ne $setup_line && ![regexp {^\s*values\(} $hold_line]} {
      utl::error FLW 973 "the views at both input edges differ in form: '$hold_line' against '$setup_line'"
    }
    lappend merged $hold_line
  }
  # a data input pin, not the clock or a supply pin
  if {[regexp {^(\s*)direction : input;} $hold_line -> indent]
      && [regexp {^\s*pin\("([^"]+)"\)} [lindex $hold_lines [expr {$index - 1}]] -> name] && [dict exists $data_names $name]} {
    lappend merged "${indent}max_transition : $input_slew_limit;"
    incr limits
  }
}
if {!$setup_arcs || $limits != [llength $data_inputs]} {
  utl::error FLW 974 "view of $corner: $setup_arcs setup arcs and $limits input limits for [llength $data_inputs] data inputs"
}
set channel [open $view w]
puts -nonewline $channel [join $merged "\n"]
close $channel
file delete $view.hold $view.setup
utl::info FLW 975 [format "%s %s: %d data inputs limited to %.0f ps, %d setup checks at that edge" \
  $::env(DESIGN_NAME) $corner $limits $input_slew_limit $setup_arcs]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(PARTITION_VIEWS)/$::env(DESIGN_NAME).lef
}
