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

# SRAM clock pins back on the leaf of their own clock with the nearest sink
foreach pin $::sram_clock_pins {
  lassign $pin inst_name term_name net_name
  set iterm [[$block findInst $inst_name] findITerm $term_name]
  lassign [center_of [$iterm getBBox]] pin_x pin_y
  set nearest "NULL"
  set best 0
  foreach leaf $leaves {
    lassign $leaf net source sinks
    if {$source ne $net_name} {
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
    utl::error FLW 942 "no leaf of $net_name for $inst_name/$term_name"
  }
  $iterm connect $nearest
  utl::info FLW 943 "$inst_name/$term_name on [$nearest getName], [format %.1f [ord::dbu_to_microns $best]] um from its nearest sink."
}

# port budgets count from the mean clock arrival, which exists once the tree is built
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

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
