# Port register balance
# The top balances its own registers at each partition against the middle of that
# partition's port-register range, so the skew across a boundary pin grows with the
# range. The bank's line output register is split into halves, each behind a clock gate
# of its own, and the tree builder balances each gate's tree apart from the rest. On the
# bank's tree of run L7 (placement estimate, SS) the lower half was clocked from 232.3 to
# 247.4 ps, the upper half from 255.4 to 270.1 ps and the ungated port registers from
# 251.7 to 268.4 ps. The port registers are grouped here by the clock gate above them,
# and every gated group that is earlier than the latest group by more than the tolerance
# gets a pad buffer ahead of its gate's clock pin: coarse pads of BUFx4 while it is more
# than 40 ps early, then one last pad whose cell is chosen by trial so that the larger of
# its slow and fast offsets is least. Only the gates' clock pins move, so the tree as
# built stays as it is.

source $::env(FLOW_COMMON_DIR)/port_registers.tcl

namespace eval port_balance {
  variable tolerance 6.0
  variable pad_count 0
  variable cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L
    BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}
}

# the clock gate above a register clock pin, through buffers and inverters, or ""
proc port_balance::gate_above {pin_name} {
  set net [[sta::sta_to_db_pin [sta::find_pin $pin_name]] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set net [[$inst getFirstInput] getNet]
  }
  return ""
}

# groups: gate name (or "" for the ungated registers) -> clock pins
proc port_balance::groups {} {
  set groups {}
  foreach pin [dict keys [port_register_clocks]] {
    dict lappend groups [gate_above $pin] $pin
  }
  return $groups
}

proc port_balance::corners {} {
  set found {}
  foreach corner $::env(CORNERS) {
    if {$corner in {slow fast}} {
      lappend found $corner
    }
  }
  return $found
}

# middle of a group's rise arrival range by corner, in ps
proc port_balance::arrivals {pins} {
  sta::worst_slack_cmd max
  set ranges {}
  foreach name $pins {
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    set by_clock [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $by_clock clk]} {
      utl::error FLW 945 "port register clock pin $name has no clk arrival"
    }
    dict for {corner seconds} [dict get $by_clock clk] {
      set ps [expr {$seconds * 1e12}]
      if {![dict exists $ranges $corner]} {
        dict set ranges $corner [list $ps $ps]
      }
      lassign [dict get $ranges $corner] low high
      dict set ranges $corner [list [expr {min($low, $ps)}] [expr {max($high, $ps)}]]
    }
  }
  return $ranges
}

proc port_balance::middle {ranges corner} {
  lassign [dict get $ranges $corner] low high
  return [expr {($low + $high) / 2.0}]
}

proc port_balance::report {label groups} {
  set ranges [dict map {gate pins} $groups {arrivals $pins}]
  set all {}
  foreach corner [corners] {
    set low ""
    set high ""
    dict for {gate range} $ranges {
      lassign [dict get $range $corner] a b
      set low [expr {$low eq "" ? $a : min($low, $a)}]
      set high [expr {$high eq "" ? $b : max($high, $b)}]
    }
    lappend all [format "%s %.1f to %.1f (%.1f)" $corner $low $high [expr {$high - $low}]]
  }
  dict for {gate range} $ranges {
    set line [format "%-40s %4d registers" [expr {$gate eq "" ? "(no gate)" : $gate}] [llength [dict get $groups $gate]]]
    foreach corner [corners] {
      lassign [dict get $range $corner] a b
      append line [format ", %s %.1f to %.1f" $corner $a $b]
    }
    utl::info FLW 946 $line
  }
  utl::info FLW 947 "$label: port registers [join $all {, }] ps"
  return $ranges
}

proc port_balance::add_pad {gate cell} {
  variable pad_count
  set inst [[ord::get_db_block] findInst $gate]
  set box [$inst getBBox]
  set name [format "port_pad_%d" [incr pad_count]]
  insert_buffer -buffer_cell $cell -load_pins [list $gate/CLK] \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
    -buffer_name $name -net_name ${name}_net
  # the buffer's name as the command made it
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 949 "no pad buffer ahead of $gate/CLK"
  }
  return [[$driver getInst] getName]
}

proc port_balance::balance {} {
  variable tolerance
  variable cells
  set groups [groups]
  set ranges [report "Port registers after the tree" $groups]
  set target ""
  dict for {gate range} $ranges {
    if {$target eq "" || [middle $range slow] > [middle [dict get $ranges $target] slow]} {
      set target $gate
    }
  }
  dict for {gate range} $ranges {
    if {$gate eq "" || $gate eq $target} {
      continue
    }
    set pins [dict get $groups $gate]
    set reference [dict get $groups $target]
    for {set coarse 0} {$coarse < 8} {incr coarse} {
      set early [expr {[middle [arrivals $reference] slow] - [middle [arrivals $pins] slow]}]
      if {$early <= 40.0} {
        break
      }
      add_pad $gate BUFx4_ASAP7_75t_L
      estimate_parasitics -placement
    }
    set early [expr {[middle [arrivals $reference] slow] - [middle [arrivals $pins] slow]}]
    if {$early <= $tolerance} {
      continue
    }
    set pad [add_pad $gate BUFx4_ASAP7_75t_L]
    set best ""
    foreach cell $cells {
      replace_cell $pad $cell
      estimate_parasitics -placement
      set own [arrivals $pins]
      set other [arrivals $reference]
      set cost 0.0
      set offsets {}
      foreach corner [corners] {
        set offset [expr {[middle $own $corner] - [middle $other $corner]}]
        set cost [expr {max($cost, abs($offset))}]
        lappend offsets [format "%s %+.1f" $corner $offset]
      }
      if {$best eq "" || $cost < [lindex $best 1]} {
        set best [list $cell $cost $offsets]
      }
    }
    replace_cell $pad [lindex $best 0]
    estimate_parasitics -placement
    utl::info FLW 948 [format "%s was %.1f ps before %s at SS: pad %s of %s, offsets %s ps" $gate $early \
      [expr {$target eq "" ? "the ungated port registers" : $target}] $pad [lindex $best 0] [join [lindex $best 2] {, }]]
  }
  report "Port registers after the pads" $groups
}

port_balance::balance
