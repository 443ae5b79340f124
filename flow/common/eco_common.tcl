# procedures that the ECO stage's scripts share (eco.tcl and eco_fix.tcl)

# flip-flop clock pins over the limit at the typical corner
proc clock_pins_over {typical limit} {
  set over {}
  foreach pin [all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set slew 0
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [expr {max($slew, [$vertex slew_scenes_string $edge $typical max 0 3])}]
      }
    }
    if {$slew > $limit} {
      set iterm [sta::sta_to_db_pin $pin]
      lappend over [list [get_full_name $pin] [[$iterm getNet] getName] $slew $iterm]
    }
  }
  return $over
}

proc report_state {label typical limit} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set slews [sta::max_slew_violation_count]
  set clock_pins [clock_pins_over $typical $limit]
  set worst 0
  foreach item $clock_pins {
    set worst [expr {max($worst, [lindex $item 2])}]
  }
  utl::info FLW 951 "$label: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps,\
    [format %d $slews] slew misses, [llength $clock_pins] flip-flop clock pins over $limit ps at typical\
    (worst [format %.1f $worst] ps)."
  return [list $setup $hold $slews $clock_pins]
}

# fill, supplies, the database and its figures
proc finish_routed {typical limit} {
  file delete -force $::env(RESULTS_DIR)/5_eco_retry.odb
  check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  set before [expr {$::eco_round == 1 ? "5_route_before_eco.odb" : "5_route_before_eco$::eco_round.odb"}]
  file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/$before
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb

  # figures of the written database, which the extraction below no longer matches
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/5_eco_after.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(OBJECTS_DIR)/5_eco_after.spef
  }
  report_state "Repaired database" $typical $limit
}

# cells as they stand, fill left out; nets with their pins and ports (a port by its
# place), so that a moved port reroutes its net
proc cell_state {block} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]:[[$bterm getBBox] xMin]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# the larger side of the box around a net's sinks, in um
proc sink_spread {net driver} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $driver} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [ord::dbu_to_microns [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]]
}

# the mean position of sinks along one axis (1 for x, 2 for y), in database units
proc center {sinks axis} {
  set values [lmap sink $sinks {lindex $sink $axis}]
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Sinks ({iterm x y} each) in groups no wider than limit um, split again and again
# along the longer side of their box at the gap that leaves the narrower halves.
proc sink_groups {sinks limit} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || [ord::dbu_to_microns [expr {max($width, $height)}]] <= $limit} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set first [lindex $sinks 0 $axis]
  set last [lindex $sinks end $axis]
  set best 1
  set best_width ""
  for {set split 1} {$split < [llength $sinks]} {incr split} {
    set wider [expr {max([lindex $sinks [expr {$split - 1}] $axis] - $first, $last - [lindex $sinks $split $axis])}]
    if {$best_width eq "" || $wider < $best_width} {
      set best $split
      set best_width $wider
    }
  }
  return [concat [sink_groups [lrange $sinks 0 [expr {$best - 1}]] $limit] \
    [sink_groups [lrange $sinks $best end] $limit]]
}

# Only new, resized and moved cells may move, so every other cell is locked while the
# placement is legalized. New cells keep a site clear on either side, so that the
# pins of the cells beside them keep the access that the router found for them.
# label names the repairs in the stage's message.
proc legalize_and_reroute {block cells_before pins_before label} {
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
      lappend added [$inst getName]
    }
  }
  if {[llength $added]} {
    set_placement_padding -instances $added -left 1 -right 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {[llength $added]} {
    set_placement_padding -instances $added -left 0 -right 0
  }
  check_placement -verbose

  # A net is routed again when its pins changed or one of its cells was resized or
  # moved. The others keep their wires.
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      dict set moved $name 1
    }
  }
  set reroute {}
  dict for {name pins} [net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set reroute $name 1
    }
  }
  foreach name [dict keys $moved] {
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
  utl::info FLW 953 "ECO ($label) added, resized or moved [dict size $moved] cells and reroutes [dict size $reroute] nets."
  global_route -end_incremental
}

# Sinks of a net in groups no wider than limit um, each further group on a copy of the
# net's driver at its center, the copy's inputs on the driver's nets; the driver keeps
# the group nearest to it. sig_type is the new nets' type (CLOCK or SIGNAL).
proc clone_driver {block net driver limit sig_type} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $driver} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set groups [sink_groups $sinks $limit]
  # the driver keeps the group whose center lies nearest to it
  lassign [$driver getLocation] driver_x driver_y
  set kept 0
  set nearest ""
  set index 0
  foreach group $groups {
    set distance [expr {abs([center $group 1] - $driver_x) + abs([center $group 2] - $driver_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set kept $index
      set nearest $distance
    }
    incr index
  }
  set output "NULL"
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [[$iterm getMTerm] getName]
    }
  }
  # A signal's driver also moves to the center of the group that it keeps; a clock
  # leaf's driver stays where the tree put it.
  if {$sig_type ne "CLOCK"} {
    set group [lindex $groups $kept]
    $driver setLocation [expr {round([center $group 1])}] [expr {round([center $group 2])}]
  }
  set index 0
  foreach group $groups {
    if {$index != $kept} {
      # bracket escapes in the copy's name would be read again as escapes where the
      # name is given to a command, which then finds no such instance
      set name [string map {\\ {} [ _ ] _} [$driver getName]]_eco_copy$index
      set copy [odb::dbInst_create $block [$driver getMaster] $name]
      foreach iterm [$driver getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin ne $output && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          [$copy findITerm $pin] connect [$iterm getNet]
        }
      }
      set copy_net [odb::dbNet_create $block ${name}_net]
      $copy_net setSigType $sig_type
      [$copy findITerm $output] connect $copy_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation [expr {round([center $group 1])}] [expr {round([center $group 2])}]
      $copy setPlacementStatus PLACED
    }
    incr index
  }
  set kind [expr {$sig_type eq "CLOCK" ? "Clock" : "Signal"}]
  utl::info FLW 963 "$kind net [$net getName]: [llength $sinks] sinks in [llength $groups] groups of at most\
    $limit um, [expr {[llength $groups] - 1}] of them on copies of its driver [$driver getName]."
}
