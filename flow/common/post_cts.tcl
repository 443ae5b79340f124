set block [ord::get_db_block]

# the clock port behind a net, through buffers, or nothing behind a clock gate
proc ungated_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc center_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# leaves of the register tree
# A leaf is a buffer output that clocks flip-flops and reaches its port through
# buffers alone, so a macro hung on it keeps a free-running clock. Its place is that
# of its sinks, since its wire already runs to each of them.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver "NULL"
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks [center_of [[$iterm getInst] getBBox]]
    }
  }
  if {$driver eq "NULL" || ![llength $sinks] || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set source [ungated_source $net]
  if {$source ne ""} {
    lappend leaves [list $net $source $sinks]
  }
}

# SRAM clock pins back on the tree
# A macro's clock pins load its clock with 25 fF each, which a leaf sized for its
# flip-flops cannot carry (the ring's staging macro took its leaf to 79 ps of clock slew
# at TT, run L3). Each macro therefore gets a leaf buffer of its own, beside the buffer
# of the leaf with the sink nearest to its pins and fed by the same net, so that it is
# clocked at the depth of that leaf's flip-flops. The wire to the pins, up to 50 um for
# the bank's west data macros, is then on the macro's own buffer. Placed by the pins,
# that buffer left the wire on the feeding net and took its slew from 47 to 68 ps in a
# trial on run L4's placed bank.
set macro_pins {}
set macro_clock {}
foreach pin $::sram_clock_pins {
  lassign $pin inst_name term_name net_name
  dict lappend macro_pins $inst_name $term_name
  dict set macro_clock $inst_name $net_name
}

proc worst_sink_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    if {[$pin is_load]} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set feeds {}
set count 0
estimate_parasitics -placement
dict for {inst_name terms} $macro_pins {
  set inst [$block findInst $inst_name]
  set iterms [lmap term $terms {$inst findITerm $term}]
  set pin_x 0
  set pin_y 0
  foreach iterm $iterms {
    lassign [center_of [$iterm getBBox]] x y
    incr pin_x $x
    incr pin_y $y
  }
  set pin_x [expr {$pin_x / [llength $iterms]}]
  set pin_y [expr {$pin_y / [llength $iterms]}]
  set nearest "NULL"
  set best 0
  foreach leaf $leaves {
    lassign $leaf net source sinks
    if {$source ne [dict get $macro_clock $inst_name]} {
      continue
    }
    foreach sink $sinks {
      lassign $sink x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "NULL" || $distance < $best} {
        set nearest $net
        set best $distance
      }
    }
  }
  if {$nearest eq "NULL"} {
    utl::error FLW 942 "no leaf of [dict get $macro_clock $inst_name] for $inst_name"
  }
  set feed [[[$nearest getFirstOutput] getInst] findITerm A]
  set feed [$feed getNet]
  if {![dict exists $feeds [$feed getName]]} {
    dict set feeds [$feed getName] [worst_sink_slew $feed]
  }

  set name clkbuf_macro_[incr count]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set output [odb::dbNet_create $block clknet_macro_$count]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $output
  foreach iterm $iterms {
    $iterm connect $output
  }
  lassign [[[$nearest getFirstOutput] getInst] getLocation] leaf_x leaf_y
  $buffer setLocation $leaf_x $leaf_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 943 "$inst_name ([join $terms {, }]) on $name, fed by [$feed getName] beside the leaf\
    [$nearest getName], whose nearest sink is [format %.1f [ord::dbu_to_microns $best]] um from the pins."
}

# The driver of each net that now feeds macro buffers is made stronger until its sinks'
# slew at the slow corner is again within 3 ps of what the tree built.
estimate_parasitics -placement
dict for {feed_name before} $feeds {
  set feed [$block findNet $feed_name]
  if {[$feed getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [[$feed getFirstOutput] getInst]
  set after [worst_sink_slew $feed]
  set original [[$driver getMaster] getName]
  foreach stronger {BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} {
    if {$after <= $before + 3.0 || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    replace_cell [$driver getName] $stronger
    estimate_parasitics -placement
    set after [worst_sink_slew $feed]
  }
  utl::info FLW 944 "$feed_name: sink slew [format %.1f $before] ps before its macro buffers and\
    [format %.1f $after] ps after, driver $original now [[$driver getMaster] getName]."
}

# port budgets count from the mean clock arrival, which exists once the tree is built
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

# port registers behind clock gates of their own, balanced to the others (PORT_BALANCE)
if {[env_var_equals PORT_BALANCE 1]} {
  source $::env(FLOW_COMMON_DIR)/port_balance.tcl
}

# tree figures, one corner at a time
foreach corner $::env(CORNERS) {
  report_clock_skew -scenes $corner -digits 1 > $::env(REPORTS_DIR)/4_clock_skew_$corner.txt
  report_clock_latency -scenes $corner -digits 1 > $::env(REPORTS_DIR)/4_clock_latency_$corner.txt
}

# Every scan flip-flop's SI pin and every SRAM input is a hold endpoint, so the
# repair may need more buffers than the resizer's default share of the cells.
repair_timing_helper -max_buffer_percent 40

detailed_placement
check_placement -verbose
