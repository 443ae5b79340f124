# cell sizes chosen on the extraction, for the ECO stage's last round (eco_fix.tcl) and
# revision B (eco/manta_dre_revb.tcl)
# A size is tried by swapping the cell's master in the database. A swap changes no
# connection, so every net keeps the parasitics that were read for it, and the timer
# judges the new size on the extraction; only the pins' shapes move, and the nets on a
# resized cell are routed again afterwards. No placement estimate may have been made
# before the swaps, or the resizer would estimate the swapped cells' nets again.

# masters that DONT_USE_CELLS leaves usable
proc eco_size_usable {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

# the library's cells by function (the name before the drive strength) and flavor
set ::eco_size_families {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[regexp {^([A-Za-z0-9]+?)x[0-9p]+f?_ASAP7_75t_([A-Z]+)$} $name -> base flavor] && [eco_size_usable $name]} {
      dict lappend ::eco_size_families $base $master
    }
  }
}

# Larger masters of the same function, with the same pins, smallest first. With
# faster = 1 the faster flavors count too (RVT to LVT or SLVT, LVT to SLVT), each size
# of them, also the master's own size.
proc eco_size_larger {master {faster 0}} {
  set name [$master getName]
  if {![regexp {^([A-Za-z0-9]+?)x[0-9p]+f?_ASAP7_75t_([A-Z]+)$} $name -> base flavor]
      || ![dict exists $::eco_size_families $base]} {
    return {}
  }
  set rank [dict create R 0 L 1 SL 2]
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set larger {}
  foreach other [dict get $::eco_size_families $base] {
    regexp {_ASAP7_75t_([A-Z]+)$} [$other getName] -> other_flavor
    set same [expr {$other_flavor eq $flavor}]
    set quicker [expr {$faster && [dict get $rank $other_flavor] > [dict get $rank $flavor]}]
    if {$other ne $master && ($same || $quicker) && [$other getWidth] >= [$master getWidth]
        && ($quicker || [$other getWidth] > [$master getWidth])
        && [lsort [lmap mterm [$other getMTerms] {$mterm getName}]] eq $pins} {
      lappend larger [list [$other getWidth] [$other getName] $other]
    }
  }
  return [lmap item [lsort -integer -index 0 [lsort -index 1 $larger]] {lindex $item 2}]
}

# cells whose size may change: logic and buffers of the level's own, outside the clocks
proc eco_size_resizable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch]
      || [regexp {^(DFF|SDF|ICG|DHL|DLL|TAP|FILL|DECAP)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# the names of the cells on a path
proc eco_size_path_cells {path_end} {
  set cells {}
  foreach path_pin [[$path_end path] pins] {
    if {[catch {sta::sta_to_db_pin $path_pin} iterm] || $iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    dict set cells [[$iterm getInst] getName] 1
  }
  return [dict keys $cells]
}

# The worst slack at a pin, in ps, over every path group that ends there. A path end's
# slack is in the timer's units (seconds).
proc eco_size_endpoint_slack {pin min_max} {
  set ends [find_timing_paths -to $pin -path_delay $min_max -group_path_count 1]
  if {![llength $ends]} {
    utl::error FLW 1100 "No $min_max path ends at [get_full_name $pin]."
  }
  set worst ""
  foreach path_end $ends {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Setup by sizes: the worst endpoint below margin ps among the path ends that the
# command paths_command returns tries every larger size of each cell on its path, and
# the change that gains most there stays, as long as the design's worst setup does not
# fall below it and its worst hold not below hold_floor ps (or where it stood, if lower).
# An endpoint that no change improves is left. Returns the number of cells changed.
proc eco_size_setup {paths_command margin {faster 0} {moves 60} {hold_floor 0.0}} {
  set block [ord::get_db_block]
  set tried {}
  set changed 0
  for {set move 0} {$move < $moves} {incr move} {
    # Everything is read from the path before the timer runs again, which drops the
    # paths that it found.
    set target ""
    foreach path_end [{*}$paths_command] {
      set pin [[$path_end vertex] pin]
      if {[sta::time_sta_ui [$path_end slack]] < $margin && ![dict exists $tried [get_full_name $pin]]} {
        set target $path_end
        break
      }
    }
    if {$target eq ""} {
      break
    }
    set cells [eco_size_path_cells $target]
    set before [eco_size_endpoint_slack $pin max]
    set worst_setup [sta::worst_slack -max]
    set worst_hold [sta::worst_slack -min]
    set best ""
    set best_slack $before
    foreach name $cells {
      set inst [$block findInst $name]
      if {![eco_size_resizable $inst]} {
        continue
      }
      set original [$inst getMaster]
      foreach master [eco_size_larger $original $faster] {
        $inst swapMaster $master
        set slack [eco_size_endpoint_slack $pin max]
        if {$slack > $best_slack + 0.1 && [sta::worst_slack -max] >= min($worst_setup, $slack) - 0.1
            && [sta::worst_slack -min] >= min($worst_hold, $hold_floor) - 0.1} {
          set best [list $inst $master]
          set best_slack $slack
        }
      }
      $inst swapMaster $original
    }
    if {$best eq ""} {
      dict set tried [get_full_name $pin] 1
      continue
    }
    lassign $best inst master
    set from [[$inst getMaster] getName]
    $inst swapMaster $master
    incr changed
    utl::info FLW 1096 [format "Setup at %s: %s from %s to %s, %.1f to %.1f ps" [get_full_name $pin] [$inst getName] \
      $from [$master getName] $before $best_slack]
  }
  return $changed
}
