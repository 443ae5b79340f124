# clock tree insertion of each partition view, in ps, from its Liberty
proc partition_insertion {master corner} {
  set variable [expr {$corner eq "fast" ? "FAST_LIB_FILES" : "SLOW_LIB_FILES"}]
  foreach file $::env($variable) {
    if {[file tail $file] ne "${master}_${corner}.lib"} {
      continue
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    set found {}
    foreach side {min max} {
      set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $side]
      if {[regexp $pattern $text -> value]} {
        dict set found $side $value
      }
    }
    return $found
  }
  return {}
}

proc partition_pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# mean clock arrival of the top's own registers in ps, by corner
proc top_register_arrivals {} {
  return [dict map {corner seconds} [lindex [::clock_arrival::measure clk] 2] {expr {$seconds * 1e12}}]
}

# Each partition's registers are clocked at the arrival at its clk pin plus the
# insertion that its view states. The top's own registers should see the same edge,
# so the difference to their mean is the skew on every path across a partition port.
proc partition_offsets {means {corner slow} {verbose 0}} {
  sta::worst_slack_cmd max
  set offsets {}
  foreach inst [lsort [get_cells -filter "ref_name =~ dre_*"]] {
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    set vertex [lindex [[get_pins $name/clk] vertices] 0]
    set arrivals [dict get [::clock_arrival::at_vertex $vertex rise] clk]
    dict for {each seconds} $arrivals {
      set insertion [partition_insertion $master $each]
      set pin_ps [expr {$seconds * 1e12}]
      set inside_ps [expr {$pin_ps + ([dict get $insertion min] + [dict get $insertion max]) / 2.0}]
      set offset [expr {$inside_ps - [dict get $means $each]}]
      if {$verbose} {
        utl::info FLW 952 [format "%-8s %-5s clk pin %6.1f, view insertion %6.1f to %6.1f, registers %6.1f, top registers %6.1f, offset %+6.1f ps" \
          $name $each $pin_ps [dict get $insertion min] [dict get $insertion max] $inside_ps [dict get $means $each] $offset]
      }
      if {$each eq $corner} {
        dict set offsets $name $offset
      }
    }
  }
  return $offsets
}

proc report_partition_clocks {} {
  partition_offsets [top_register_arrivals] slow 1
}


# Partitions clocked early get a delay buffer at their clock pin, one in each round,
# until every partition's registers are clocked within 12 ps of the latest. A buffer
# also unloads the trunk, which moves the others, so each round measures again. The
# script in refresh brings the parasitics up to date after each round.
# With fixed set, the target stays the latest partition of the first round, so that
# a branch that a new route makes later is not chased.
proc pad_partitions {refresh {fixed 0}} {
  set block [ord::get_db_block]
  set means [top_register_arrivals]
  set target [tcl::mathfunc::max {*}[dict values [partition_offsets $means]]]
  for {set round 0} {$round < 16} {incr round} {
    set offsets [partition_offsets $means]
    set latest [expr {$fixed ? $target : [tcl::mathfunc::max {*}[dict values $offsets]]}]
    set early [dict filter $offsets script {inst_name offset} {expr {$latest - $offset > 12.0}}]
    if {![dict size $early]} {
      break
    }
    foreach inst_name [dict keys $early] {
      lassign [partition_pin_center [[$block findInst $inst_name] findITerm clk]] x y
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $inst_name/clk] \
        -location [list $x [expr {$y + 2.0}]] -buffer_name partition_clock_delay_${inst_name}
    }
    uplevel #0 $refresh
  }
}

proc partition_spread_center {} {
  set offsets [partition_offsets [top_register_arrivals]]
  return [expr {([tcl::mathfunc::max {*}[dict values $offsets]] + [tcl::mathfunc::min {*}[dict values $offsets]]) / 2.0}]
}

# The top's own registers or the partition trunk, whichever is early, are delayed at
# the clock pin until both are clocked together. One buffer measures the step, the
# rest follow at once, and the last one or two settle the remainder.
proc lead_registers {refresh} {
  set block [ord::get_db_block]
  set port [$block findBTerm clk]
  set port_net [$port getNet]
  set box [[lindex [$port getBPins] 0] getBBox]
  set location [list [expr {[ord::dbu_to_microns [$box xMax]] + 4.0}] [ord::dbu_to_microns [$box yMin]]]
  set offset [partition_spread_center]
  set count 0
  set step 0.0
  while {abs($offset) > 12.0 && $count < 40} {
    set delay_registers [expr {$offset > 0}]
    set batch [expr {$step > 0.0 ? max(1, int(abs($offset) / $step)) : 1}]
    for {set index 0} {$index < $batch} {incr index} {
      set loads {}
      foreach iterm [$port_net getITerms] {
        set load_name [[$iterm getInst] getName]
        if {[string match partition_clock_* $load_name] != $delay_registers && [$iterm isInputSignal]} {
          lappend loads $load_name/[[$iterm getMTerm] getName]
        }
      }
      set name [expr {$delay_registers ? "register_clock_lead" : "partition_clock_lead"}]
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $loads -location $location -buffer_name $name
      incr count
    }
    uplevel #0 $refresh
    set previous $offset
    set offset [partition_spread_center]
    if {$step == 0.0} {
      set step [expr {max(5.0, abs($previous - $offset))}]
    }
  }
}
