suppress_msg 1212
set facts [open $::env(FLAT_FACTS) w]

proc emit {args} {
  puts $::facts [join [lmap word $args { string map {\t { } \n { }} $word }] \t]
  flush $::facts
}

proc progress {text} {
  puts "flat timing: $text"
  flush stdout
}

# netlists
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)
progress "linked $::env(FLAT_TOP)"

# parasitics
# A partition's SPEF names its nets from the partition's top, so it is read under the
# path of every copy.
foreach {instance spef} $::env(FLAT_SPEF) {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  if {$instance eq "."} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
  sta::set_path_divider /
}
# A driver with no load, such as an unused macro output, has no parasitics to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    lappend missing $name
    continue
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missing $name
  }
}
emit annotation [llength $missing] [lrange $missing 0 4]
progress "parasitics read"

# constraints
# The committed SDC is read as sign-off reads it once the tree is built. Before the tree
# (a placed database) the clocks stay ideal and the port budgets count from the clock edge.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}
emit period [get_property [get_clocks clk] period]
progress "constraints read"

# worst paths of the whole design
foreach {side check} {max setup min hold} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    emit worst $check none
  } else {
    emit worst $check [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
      [get_full_name [get_property $worst endpoint]]
  }
}

# paths across each partition boundary
# Every endpoint's worst path through the instance's pins is kept.
foreach instance $::env(FLAT_INSTANCES) {
  progress "paths through $instance"
  set pins [get_pins $instance/*]
  foreach {side check} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -through $pins -sort_by_slack \
                -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
      emit crossing $instance $check [get_property $end slack] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]
    }
  }
}

# registers on both sides of every boundary pin
# The fanin of a pin is traced first, so that a pin fed from a port or a tie cell (clk,
# scan_en) is dropped before its large fanout is traced.
proc register_clock {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other is_register_clock]} {
      return [get_full_name $other]
    }
  }
  return ""
}

proc registers {pins} {
  set names {}
  foreach pin $pins {
    set clock [register_clock $pin]
    if {$clock ne ""} {
      lappend names $clock
    }
  }
  lsort -unique $names
}

set boundary {}
foreach instance $::env(FLAT_INSTANCES) {
  progress "registers at $instance"
  foreach pin [get_pins $instance/*] {
    if {[get_property $pin direction] eq "input"} {
      set outside [registers [get_fanin -to $pin -startpoints_only -flat]]
      if {![llength $outside]} {
        continue
      }
      set inside [registers [get_fanout -from $pin -endpoints_only -flat]]
    } else {
      set inside [registers [get_fanin -to $pin -startpoints_only -flat]]
      if {![llength $inside]} {
        continue
      }
      set outside [registers [get_fanout -from $pin -endpoints_only -flat]]
    }
    if {[llength $outside]} {
      lappend boundary [list $instance [get_full_name $pin] $inside $outside]
    }
  }
}

# The arrival is midway between the early and the late one, and is left out while the
# clocks are ideal.
proc arrival {name} {
  if {$name eq "" || $::env(FLAT_CLOCKS) ne "propagated"} {
    return ""
  }
  if {![info exists ::arrivals($name)]} {
    set pin [get_pins $name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set ::arrivals($name) [expr {$early eq "" || $late eq "" ? "" : [format %.1f [expr {($early + $late) / 2}]]}]
  }
  return $::arrivals($name)
}

progress "clock arrivals"
emit clocks $::env(FLAT_CLOCKS)
foreach entry $boundary {
  lassign $entry instance pin inside outside
  emit boundary $instance $pin [join [lmap name $inside { string cat $name = [arrival $name] }]] \
    [join [lmap name $outside { string cat $name = [arrival $name] }]]
}

close $facts
progress done
