set block [ord::get_db_block]

# coarse placement to order the chains
# The pins are placed in the floorplan, so the stock flow skips this step. The
# chains are ordered from this placement and the next one starts again from the
# center with the chains in.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

proc scan_port_index {name} {
  regexp {\[(\d+)\]$} $name -> index
  return $index
}

proc port_net {block port} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$port getName]]
    $port connect $net
  }
  return $net
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the port that a clock pin's net comes from, through buffers and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  utl::error FLW 911 "the clock of [[$iterm getInst] getName] comes from no port"
}

# scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_source [$inst findITerm CLK]] $inst
  }
}

# chain ports, west to east by the position of scan_in
set chains {}
foreach port [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$port getName]]} {
    set box [$port getBBox]
    lappend chains [list [scan_port_index [$port getName]] [$box xMin]]
  }
}
set chains [lmap chain [lsort -integer -index 1 $chains] {lindex $chain 0}]
set chain_count [llength $chains]
if {[dict size $domains] > $chain_count} {
  utl::error FLW 912 "[dict size $domains] clock domains but only $chain_count scan chains"
}

# chains shared out between domains by flop count
set flop_total 0
dict for {domain flops} $domains {
  incr flop_total [llength $flops]
}
set shares {}
set left $chain_count
set domains_left [dict size $domains]
dict for {domain flops} $domains {
  incr domains_left -1
  set share [expr {max(1, min($left - $domains_left, round(double([llength $flops]) * $chain_count / $flop_total)))}]
  if {$domains_left == 0} {
    set share $left
  }
  dict set shares $domain $share
  incr left -$share
}

# order by location
# Each chain takes an equal slice of its domain's flops from west to east, runs down
# the west half of its slice and back up the east half, so that it starts and ends
# near the north edge where its ports are.
set chain_report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set next_chain 0
dict for {domain flops} $domains {
  set share [dict get $shares $domain]
  set located [lmap inst $flops {concat [list $inst] [inst_center $inst]}]
  set located [lsort -integer -index 1 $located]
  set count [llength $located]
  for {set slice 0} {$slice < $share} {incr slice} {
    set first [expr {$slice * $count / $share}]
    set last [expr {($slice + 1) * $count / $share - 1}]
    set members [lrange $located $first $last]
    set middle [expr {[llength $members] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $members 0 [expr {$middle - 1}]]]
    set up [lsort -integer -increasing -index 2 [lrange $members $middle end]]
    set order [lmap member [concat $down $up] {lindex $member 0}]

    # a chain may not end on the first stage of a synchronizer
    set tail [expr {[llength $order] - 1}]
    while {$tail > 0 && [string match *first_stage* [[lindex $order $tail] getName]]} {
      incr tail -1
    }
    if {$tail != [llength $order] - 1} {
      set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]
    }

    # stitch
    set index [lindex $chains $next_chain]
    incr next_chain
    set net [port_net $block [$block findBTerm "scan_in\[$index\]"]]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
      }
    }

    # the RTL ties scan_out low: take the tie cell off and drive the port
    set port [$block findBTerm "scan_out\[$index\]"]
    set tie_net [$port getNet]
    if {$tie_net ne "NULL"} {
      $port disconnect
      if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] <= 1} {
        foreach iterm [$tie_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
      }
    }
    $port connect $net

    puts $chain_report "chain $index domain $domain length [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
    foreach inst $order {
      puts $chain_report "  [$inst getName]"
    }
    utl::info FLW 913 "Scan chain $index: [llength $order] flops of $domain."
  }
}
close $chain_report
