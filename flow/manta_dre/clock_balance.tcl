# Clock balance at the taps. Every partition's port registers and every group of the
# top's registers (a tap's local tree, or one clock gate's tree) is an element. The
# latest element at the slow corner is the target, and every other one gets pad buffers
# at its root until its arrival meets it. The pads are gate delay, like the
# partitions' own trees, so a balance made at the slow corner holds at the fast one.

# port register insertion of a partition view, in ps, written beside its Liberty
# The ECO stage also loads the typical corner, whose views only it lists.
proc port_insertion {master corner {field mean}} {
  set variable [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES typical TYPICAL_LIB_FILES} $corner]
  foreach file $::env($variable) {
    if {[file tail $file] eq "${master}_${corner}.lib"} {
      set path [file join [file dirname $file] ${master}_${corner}_port_clock.txt]
      if {![file exists $path]} {
        utl::error FLW 1058 "no port register insertion for $master at $corner ($path)"
      }
      set handle [open $path]
      set text [read $handle]
      close $handle
      if {![regexp -line "^$field (\[-0-9.\]+)\$" $text -> value]} {
        utl::error FLW 1059 "no $field in $path"
      }
      return $value
    }
  }
  utl::error FLW 1060 "no $corner view of $master"
}

proc corners {} {
  set found {}
  foreach corner $::env(CORNERS) {
    if {$corner in {slow fast}} {
      lappend found $corner
    }
  }
  return $found
}

# rise arrival at a pin by corner, in ps, midway between early and late
proc pin_arrivals {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 1064 "no pin $name"
  }
  set vertex [lindex [$pin vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $arrivals clk]} {
    utl::error FLW 1061 "$name has no clk arrival"
  }
  return [dict map {corner seconds} [dict get $arrivals clk] {expr {$seconds * 1e12}}]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# register clock pins below a net, through buffers and inverters, not through gates
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_clock_gate $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend sinks {*}[clock_sinks $next]
      }
    } else {
      lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $sinks
}

# the spine buffer that an instance hangs from, through pads and tree buffers
proc clock_root {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[regexp {^clock_(local|gates|stub)_(.*)$} [$inst getName] -> kind tap]} {
      return [list $kind $tap]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return {}
    }
    set driver "NULL"
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
  }
  return {}
}

# elements: name {kind pad_pins sinks}
proc clock_elements {} {
  set block [ord::get_db_block]
  set elements {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] && [regexp {^dre_} [[$inst getMaster] getName]]} {
      dict set elements $name [list partition [list $name/clk] [list $name/clk]]
    } elseif {[regexp {^clock_local_(.*)$} $name -> tap]} {
      set net [output_net $inst]
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
      }
      set sinks [clock_sinks $net]
      if {[llength $sinks]} {
        dict set elements local_$tap [list local $loads $sinks]
      }
    } elseif {[is_clock_gate $inst] && [lindex [clock_root $inst] 0] eq "gates"} {
      set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
      if {[llength $sinks]} {
        dict set elements $name [list gate [list $name/CLK] $sinks]
      }
    }
  }
  return $elements
}

# Arrival of an element by corner, in ps, midway between its earliest and latest
# register, because the skew across a boundary pin is set by the ends of both ranges.
proc element_arrivals {element} {
  lassign $element kind pad_pins sinks
  if {$kind eq "partition"} {
    set pin [lindex $sinks 0]
    set master [[[[ord::get_db_block] findInst [file dirname $pin]] getMaster] getName]
    return [dict map {corner ps} [pin_arrivals $pin] {
      expr {$ps + ([port_insertion $master $corner min] + [port_insertion $master $corner max]) / 2.0}
    }]
  }
  set ranges {}
  foreach pin $sinks {
    dict for {corner ps} [pin_arrivals $pin] {
      if {![dict exists $ranges $corner]} {
        dict set ranges $corner [list $ps $ps]
      }
      lassign [dict get $ranges $corner] low high
      dict set ranges $corner [list [expr {min($low, $ps)}] [expr {max($high, $ps)}]]
    }
  }
  return [dict map {corner range} $ranges {expr {([lindex $range 0] + [lindex $range 1]) / 2.0}}]
}

proc measure_elements {elements} {
  sta::worst_slack_cmd max
  return [dict map {name element} $elements {element_arrivals $element}]
}

proc report_clock_balance {label {elements ""}} {
  if {$elements eq ""} {
    set elements [clock_elements]
  }
  set arrivals [measure_elements $elements]
  set target [clock_target $arrivals]
  set worst {}
  foreach name [lsort [dict keys $arrivals]] {
    set line [format "%-56s %-9s" $name [lindex [dict get $elements $name] 0]]
    foreach corner [corners] {
      set offset [expr {[dict get $arrivals $name $corner] - [dict get $arrivals $target $corner]}]
      append line [format " %s %6.1f (%+6.1f)" $corner [dict get $arrivals $name $corner] $offset]
      if {![dict exists $worst $corner] || abs($offset) > [dict get $worst $corner]} {
        dict set worst $corner [expr {abs($offset)}]
      }
    }
    utl::info FLW 1062 $line
  }
  utl::info FLW 1063 "$label: [dict size $elements] elements, target $target, largest offset [dict map {corner ps} $worst {format %.1f $ps}] ps"
}

# the latest element at the slow corner
proc clock_target {arrivals} {
  set target ""
  dict for {name corners} $arrivals {
    if {$target eq "" || [dict get $corners slow] > [dict get $arrivals $target slow]} {
      set target $name
    }
  }
  return $target
}

proc pad_location {pins} {
  set pin [lindex $pins 0]
  set inst [[ord::get_db_block] findInst [file dirname $pin]]
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm [file tail $pin]]
    set box [$iterm getBBox]
    return [list [ord::dbu_to_microns [$box xMin]] [expr {[ord::dbu_to_microns [$box yMax]] + 1.5}]]
  }
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

proc add_pad {name element cell} {
  lassign $element kind pad_pins
  set index [incr ::clock_pad_count]
  set buffer [format "clock_pad_%d" $index]
  insert_buffer -buffer_cell $cell -load_pins $pad_pins -location [pad_location $pad_pins] \
    -buffer_name $buffer -net_name ${buffer}_net
  set load [lindex $pad_pins 0]
  set net [[[[ord::get_db_block] findInst [file dirname $load]] findITerm [file tail $load]] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  utl::error FLW 1065 "no pad buffer ahead of $load"
}

# Coarse pads of BUFx4 while an element is more than a pad early, then one last pad for
# each element still over the tolerance, its cell chosen from a list by trial so that
# the larger of the slow and fast offsets is least.
proc balance_clocks {refresh {tolerance 8.0} {passes 3}} {
  if {![info exists ::clock_pad_count]} {
    set ::clock_pad_count [llength [get_cells -quiet clock_pad_*]]
  }
  # A last pad that overshoots makes its element the new target, so the balance can run
  # again against it.
  for {set pass 0} {$pass < $passes} {incr pass} {
    balance_pass $refresh $tolerance
    set arrivals [measure_elements [clock_elements]]
    set target [clock_target $arrivals]
    set early 0.0
    dict for {name corners} $arrivals {
      set early [expr {max($early, [dict get $arrivals $target slow] - [dict get $corners slow])}]
    }
    utl::info FLW 1066 [format "balance pass %d: latest element %s, the earliest %.1f ps before it at SS" $pass $target $early]
    if {$early <= $tolerance + 4.0} {
      break
    }
  }
}

proc balance_pass {refresh tolerance} {
  set elements [clock_elements]
  set last_pads {}
  for {set round 0} {$round < 16} {incr round} {
    set arrivals [measure_elements $elements]
    set target [clock_target $arrivals]
    set padded 0
    dict for {name corners} $arrivals {
      if {[dict get $arrivals $target slow] - [dict get $corners slow] > 40.0} {
        dict set last_pads $name [add_pad $name [dict get $elements $name] BUFx4_ASAP7_75t_L]
        incr padded
      }
    }
    if {!$padded} {
      break
    }
    uplevel #0 $refresh
    set elements [clock_elements]
  }

  set arrivals [measure_elements $elements]
  set target [clock_target $arrivals]
  set trims {}
  dict for {name corners} $arrivals {
    if {[dict get $arrivals $target slow] - [dict get $corners slow] > $tolerance} {
      dict set trims $name [add_pad $name [dict get $elements $name] BUFx4_ASAP7_75t_L]
      dict set last_pads $name [dict get $trims $name]
    }
  }
  uplevel #0 $refresh
  set elements [clock_elements]
  dict for {name buffer} $trims {
    choose_pad $name $buffer $elements $target
  }
  uplevel #0 $refresh

  # Pads placed on the parasitics from before a refresh can overshoot, and their element
  # then becomes the latest by more than the tolerance: in run F9 an element 68.2 ps
  # early came out 14 ps after the old target and 21.5 ps after the next element. The
  # cell of such an element's last pad, coarse or not, is chosen again on the refreshed
  # parasitics against the next latest element, twice at most.
  for {set fix 0} {$fix < 2} {incr fix} {
    set elements [clock_elements]
    set arrivals [measure_elements $elements]
    set latest [clock_target $arrivals]
    set rest [dict remove $arrivals $latest]
    if {![dict exists $last_pads $latest] || ![dict size $rest]} {
      break
    }
    set next [clock_target $rest]
    set over [expr {[dict get $arrivals $latest slow] - [dict get $arrivals $next slow]}]
    if {$over <= $tolerance} {
      break
    }
    utl::info FLW 1068 [format "pad of %s chosen again: %.1f ps after %s at SS" $latest $over $next]
    choose_pad $latest [dict get $last_pads $latest] $elements $next
    uplevel #0 $refresh
  }
}

# the cell of an element's last pad, by trial, so that the larger of its slow and fast
# offsets from the target is least
proc choose_pad {name buffer elements target} {
  set cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R}
  set best ""
  foreach cell $cells {
    replace_cell $buffer $cell
    set arrivals [measure_elements [dict create $name [dict get $elements $name] $target [dict get $elements $target]]]
    set cost 0.0
    foreach corner [corners] {
      set cost [expr {max($cost, abs([dict get $arrivals $name $corner] - [dict get $arrivals $target $corner]))}]
    }
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $cell $cost [dict map {corner ps} [dict get $arrivals $name] {
        format %.1f [expr {$ps - [dict get $arrivals $target $corner]}]
      }]]
    }
  }
  replace_cell $buffer [lindex $best 0]
  # the offset that the trial expects, to hold against the measure after the refresh
  utl::info FLW 1069 "last pad of $name: [lindex $best 0], expected offset [lindex $best 2] ps from $target"
}
