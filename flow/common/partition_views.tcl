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

# Delay arcs without the level's on-chip variation
# The level that reads the view derates each of its cells' delays, the view's arcs
# too, so a delay arc written with the level's own derates counts them twice: on run
# F18 the top read u_bank0's clk to lin_valid as 486.3 ps, 1.05 times the view's
# 463.2 ps, and its setup to the west half line as -11.6 ps at SS where flat timing
# read +2.3 ps; at hold the view's single table carried the late derate and read
# later than flat timing. The delay arcs (clock to output and the clock tree paths)
# are therefore written again with the global derates left out and each cell's own
# derate divided by the global one of its side, so that the reading level's derate
# brings them back to the SDC's values (1.10 late on the typical-only SRAMs). Setup
# and hold checks are not derated by the reading level and keep the level's derates.
set ::view_global_derate {}
proc view_derate_types {flags} {
  set types {}
  foreach type {cell_delay net_delay} {
    if {"-$type" in $flags} {
      lappend types $type
    }
  }
  return [expr {[llength $types] ? $types : {cell_delay net_delay}}]
}
rename ::set_timing_derate ""
proc ::set_timing_derate {args} {
  set flags {}
  set objects {}
  set value ""
  set side ""
  foreach arg $args {
    if {$arg in {-early -late}} {
      set side [string range $arg 1 end]
      lappend flags $arg
    } elseif {$arg in {-cell_delay -net_delay}} {
      lappend flags $arg
    } elseif {[string match -* $arg]} {
      utl::error FLW 1103 "set_timing_derate $args: the view script takes only early or late cell and net delay derates"
    } elseif {[string is double -strict $arg]} {
      set value $arg
    } else {
      lappend objects $arg
    }
  }
  set types [view_derate_types $flags]
  if {$side eq "" || $value eq ""} {
    utl::error FLW 1103 "set_timing_derate $args: the view script takes only early or late cell and net delay derates"
  }
  if {![llength $objects]} {
    foreach type $types {
      dict set ::view_global_derate $side $type $value
    }
    return
  }
  foreach type $types {
    if {![dict exists $::view_global_derate $side $type]} {
      utl::error FLW 1104 "set_timing_derate $args comes before the global $side $type derate"
    }
    ::sta::set_timing_derate -$side -$type [expr {$value / [dict get $::view_global_derate $side $type]}] {*}$objects
  }
}
unset_timing_derate
read_sdc $view_sdc
if {![dict exists $::view_global_derate late cell_delay] || ![dict exists $::view_global_derate early cell_delay]} {
  utl::error FLW 1105 "the level's SDC sets no global early and late cell derates"
}
annotate $spef
set_input_transition 0 $data_inputs
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view.delay
proc read_lines {path} {
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  return $lines
}
set hold_lines [read_lines $view.hold]
set setup_lines [read_lines $view.setup]
set delay_lines [read_lines $view.delay]
if {[llength $hold_lines] != [llength $setup_lines] || [llength $hold_lines] != [llength $delay_lines]} {
  utl::error FLW 972 "the views differ in form ([llength $hold_lines], [llength $setup_lines] and [llength $delay_lines] lines)"
}
# a timing group's type: a check, whose values come from the views with the level's
# derates, or a delay arc, whose values come from the view without them
proc check_type {type} {
  return [regexp {^(setup|hold|recovery|removal|skew|non_seq)_|^(min_pulse_width|minimum_period)$} $type]
}
set merged {}
set type ""
set setup_arcs 0
set delay_arcs 0
set limits 0
set index -1
foreach hold_line $hold_lines setup_line $setup_lines delay_line $delay_lines {
  incr index
  if {[regexp {^\s*timing_type : (\S+);} $hold_line -> type]} {
    if {$type eq "setup_rising"} {
      incr setup_arcs
    } elseif {![check_type $type]} {
      incr delay_arcs
    }
  }
  if {[regexp {^\s*timing\(\) \{} $hold_line]} {
    set type ""
  }
  foreach other [list $setup_line $delay_line] {
    if {$hold_line ne $other && ![regexp {^\s*values\(} $hold_line]} {
      utl::error FLW 973 "the views differ in form: '$hold_line' against '$other'"
    }
  }
  if {$type eq "setup_rising"} {
    lappend merged $setup_line
  } elseif {$type ne "" && ![check_type $type]} {
    lappend merged $delay_line
  } else {
    lappend merged $hold_line
  }
  # a data input pin, not the clock or a supply pin
  if {[regexp {^(\s*)direction : input;} $hold_line -> indent]
      && [regexp {^\s*pin\("([^"]+)"\)} [lindex $hold_lines [expr {$index - 1}]] -> name] && [dict exists $data_names $name]} {
    lappend merged "${indent}max_transition : $input_slew_limit;"
    incr limits
  }
}
if {!$setup_arcs || !$delay_arcs || $limits != [llength $data_inputs]} {
  utl::error FLW 974 "view of $corner: $setup_arcs setup arcs, $delay_arcs delay arcs and $limits input limits for [llength $data_inputs] data inputs"
}
set channel [open $view w]
puts -nonewline $channel [join $merged "\n"]
close $channel
file delete $view.hold $view.setup $view.delay
utl::info FLW 975 [format "%s %s: %d data inputs limited to %.0f ps, %d setup checks at that edge, %d delay arcs without the global derates" \
  $::env(DESIGN_NAME) $corner $limits $input_slew_limit $setup_arcs $delay_arcs]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(PARTITION_VIEWS)/$::env(DESIGN_NAME).lef
}
