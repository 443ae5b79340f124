source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# The edited database is written here before each detailed route and removed after the
# last, so that a session that stops, by DRT-1231 or otherwise, can be routed again.
set retry $::env(RESULTS_DIR)/5_eco_retry.odb
if {[env_var_equals ECO_STEP route]} {
  read_db $retry
} else {
  file delete -force $retry
  read_db $::env(REVB_BASE_ODB)
}
set block [ord::get_db_block]
source $::env(LAYER_PARASITICS_FILE)

# clock tree as the base built it
# A clock net's driver and sinks, with each cell's master, place and orientation.
proc clock_state {block} {
  set state {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

source $::env(FLOW_COMMON_DIR)/eco_route.tcl
# cell_state and net_pins; this script's own finish_routed replaces the shared one
source $::env(FLOW_COMMON_DIR)/eco_common.tcl

# fill, supplies, the clock check and the database
proc finish_routed {block} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log

  set file [open $::env(OBJECTS_DIR)/revb_clock_before.txt]
  set clock_before [read $file]
  close $file
  set clock_after [clock_state $block]
  set changed {}
  foreach name [lsort -unique [concat [dict keys $clock_before] [dict keys $clock_after]]] {
    if {![dict exists $clock_before $name] || ![dict exists $clock_after $name]
        || [dict get $clock_before $name] ne [dict get $clock_after $name]} {
      lappend changed $name
    }
  }
  if {[llength $changed]} {
    utl::error FLW 967 "[llength $changed] clock nets differ from the base: [lrange $changed 0 9]"
  }
  utl::info FLW 968 "All [dict size $clock_after] clock nets keep the base's driver, sinks, masters and places."

  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  file delete -force $::env(RESULTS_DIR)/5_eco_retry.odb
}

if {[env_var_equals ECO_STEP route]} {
  route_changed_nets $block $retry
  finish_routed $block
  exit
}

# base parasitics and revision B's constraints
# The SDC places its port budgets on these parasitics, and its output loads spoil them
# until they are read again.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(REVB_BASE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(REVB_BASE_SPEF)
}

set cells_before [cell_state $block]
set pins_before [net_pins $block]
set clock_before [clock_state $block]
set file [open $::env(OBJECTS_DIR)/revb_clock_before.txt w]
puts $file $clock_before
close $file

# Each repair below may change only its own cells and nets. Every other cell and net is
# dont_touch while it runs, the clock nets with their drivers and sinks always.
set touch_flags {}
proc repair_only {block cells nets} {
  upvar touch_flags touch_flags
  set free {}
  foreach inst [$block getInsts] {
    dict set free $inst [dict exists $cells [$inst getName]]
  }
  foreach net [$block getNets] {
    dict set free $net [expr {[$net getSigType] ne "CLOCK" && [dict exists $nets [$net getName]]}]
  }
  dict for {object repairable} $free {
    if {$repairable && [dict exists $touch_flags $object]} {
      $object setDoNotTouch 0
      dict unset touch_flags $object
    } elseif {!$repairable && ![$object isDoNotTouch]} {
      $object setDoNotTouch 1
      dict set touch_flags $object 1
    }
  }
}
proc is_sequential {inst} {
  return [expr {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]}]
}
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      dict set clock_cells [[$iterm getInst] getName] 1
    }
  }
}

remove_fillers
global_route -start_incremental

# link inputs at 611 ps
# The repair may change the logic from each input that misses the budget up to the
# first register, clock gate or partition, and only by the size and flavor of its cells,
# each chosen on the base's extraction (eco_size.tcl). The resizer's own setup repair
# times every net that it touches on placement estimates, which fall short of the top's
# extraction; its repairs on run F14's top read +5.0 ps and routed to -73.1 ps. Setup is
# repaired 10 ps past zero, for the resized cells' nets that are routed again, and no
# size may take the design's hold below 8 ps. Hold is repaired after, by the resizer,
# whose hold buffers were real on the top's extraction.
set late_inputs {}
foreach port [get_ports -filter "direction == input" lnk_*] {
  set path [lindex [find_timing_paths -from $port -path_delay max -sort_by_slack] 0]
  if {$path ne "" && [get_property $path slack] < 0} {
    lappend late_inputs $port
  }
}
set link_cells {}
set link_nets {}
set frontier {}
foreach port $late_inputs {
  lappend frontier [[$block findBTerm [get_full_name $port]] getNet]
}
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {[dict exists $link_nets [$net getName]]} {
    continue
  }
  dict set link_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [dict exists $clock_cells [$inst getName]] || [is_sequential $inst]} {
      continue
    }
    dict set link_cells [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend frontier [$output getNet]
      }
    }
  }
}
utl::info FLW 965 "Link inputs over the 611 ps budget: [lmap port $late_inputs {get_full_name $port}];\
  [dict size $link_cells] cells in their fanout may be repaired."

source $::env(FLOW_COMMON_DIR)/eco_size.tcl
if {[llength $late_inputs]} {
  repair_only $block $link_cells $link_nets
  set sized [eco_size_setup [list find_timing_paths -from $late_inputs -path_delay max -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max 10] 10 1 400 8.0]
  utl::info FLW 976 "$sized cells of the link inputs' fanout take another size or flavor."
  set path [lindex [find_timing_paths -from $late_inputs -path_delay min -sort_by_slack] 0]
  if {$path ne "" && [get_property $path slack] < 8} {
    repair_timing -hold -hold_margin 8 -verbose
  }
  foreach port $late_inputs {
    set path [lindex [find_timing_paths -from $port -path_delay max -sort_by_slack] 0]
    utl::info FLW 971 "[get_full_name $port] after the repair: setup [format %.1f [get_property $path slack]] ps\
      to [get_full_name [get_property $path endpoint]]"
  }
}

# descriptor pins 80 um east
# The group keeps its order and its pitch. The shift is the whole number of pin pitches
# nearest to 80 um (208 x 0.384 = 79.872 um), because the M5 straps of the strip stand
# between pin slots, and a pin moved by a fraction of a slot would sit on a strap's track.
set descriptor_ports {}
foreach port [$block getBTerms] {
  if {[string match dsc_* [$port getName]]} {
    lappend descriptor_ports $port
  }
}
set pin_x {}
foreach port $descriptor_ports {
  set box [$port getBBox]
  lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
}
set pin_x [lsort -integer $pin_x]
set pitch [expr {[lindex $pin_x 1] - [lindex $pin_x 0]}]
set shift [expr {round([ord::microns_to_dbu 80.0] / double($pitch)) * $pitch}]
utl::info FLW 961 "[llength $descriptor_ports] descriptor pins move [ord::dbu_to_microns $shift] um east\
  ([expr {$shift / $pitch}] pitches of [ord::dbu_to_microns $pitch] um)."

foreach port $descriptor_ports {
  set pin [lindex [$port getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2 + $shift}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set size [list [ord::dbu_to_microns [$box getDX]] [ord::dbu_to_microns [$box getDY]]]
  place_pin -pin_name [$port getName] -layer $layer -location [list $x $y] -pin_size $size \
    -force_to_die_boundary
}

# port buffers to the new pins
# The descriptor flip-flops stay where the base placed them, beside their clock leaves.
# Only the cell on each port's net moves, by the pins' shift, and is legalized below.
set port_buffers {}
foreach port $descriptor_ports {
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $clock_cells [$inst getName]] || [is_sequential $inst]} {
      utl::error FLW 963 "[$port getName] connects straight to [$inst getName], which must not move."
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $shift}] $y
    $inst setPlacementStatus PLACED
    dict set port_buffers [$inst getName] $inst
  }
}
utl::info FLW 964 "[dict size $port_buffers] descriptor port buffers move with their pins."

# slew and capacitance of the longer descriptor wires, at most one repeater a net
# The repair may change the port buffers, the cells that drive or load them and their
# nets, which are timed on the placement estimate from here on.
set descriptor_cells {}
set descriptor_nets {}
dict for {name inst} $port_buffers {
  dict set descriptor_cells $name 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    dict set descriptor_nets [$net getName] 1
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {![dict exists $clock_cells [$cell getName]] && ![is_sequential $cell]} {
        dict set descriptor_cells [$cell getName] 1
      }
    }
  }
}
repair_only $block $descriptor_cells $descriptor_nets
estimate_parasitics -placement
set before_repair [llength [$block getInsts]]
repair_design -verbose
foreach port $descriptor_ports {
  set output [expr {[$port getIoType] eq "OUTPUT"}]
  set net [$port getNet]
  set repeaters 0
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$output ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
        continue
      }
      if {![dict exists $cells_before [$inst getName]]} {
        incr repeaters
      } elseif {![dict exists $port_buffers [$inst getName]]} {
        continue
      }
      if {$output} {
        set next [[$inst getFirstInput] getNet]
      } else {
        set next [[$inst getFirstOutput] getNet]
      }
    }
    set net $next
  }
  if {$repeaters > 1} {
    utl::error FLW 969 "[$port getName] has $repeaters repeaters, more than one."
  }
}
utl::info FLW 970 "Design repair added [expr {[llength [$block getInsts]] - $before_repair}] cells."
set path [lindex [find_timing_paths -to [get_ports -filter "direction == output" dsc_*] -path_delay max -sort_by_slack] 0]
utl::info FLW 972 "Descriptor outputs at the new pins, placement estimate: setup\
  [format %.1f [get_property $path slack]] ps at [get_full_name [get_property $path endpoint]]"

# legalization
# Only new, resized and moved cells may move, so every other cell is locked while the
# placement is legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && ![dict exists $port_buffers $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# changes and the nets that are routed again
set added {}
set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {![dict exists $cells_before $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $cells_before $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    lappend moved $name
  }
}
set reroute {}
dict for {name pins} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set reroute $name 1
  }
}
foreach name [concat $added $moved $resized] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] 1
    }
  }
}
foreach name [dict keys $reroute] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set legalized {}
foreach name $moved {
  if {![dict exists $port_buffers $name]} {
    lappend legalized $name
  }
}
utl::info FLW 966 "Revision B added [llength $added], moved [llength $moved] and resized [llength $resized] cells,\
  and routes [dict size $reroute] nets again. Moved besides the port buffers: [join $legalized {, }]"

# the flags of this session stay out of the database
foreach object [dict keys $touch_flags] {
  $object setDoNotTouch 0
}
global_route -end_incremental
orfs_write_db $retry

route_changed_nets $block $retry
finish_routed $block
