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

proc chain_port {block kind index} {
  set port [$block findBTerm "${kind}\[$index\]"]
  if {$port eq "NULL"} {
    utl::error FLW 914 "no port ${kind}\[$index\]"
  }
  return $port
}

# scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_source [$inst findITerm CLK]] $inst
  }
}
set chain_ports $::env(SCAN_CHAIN_PORTS)
foreach domain [dict keys $domains] {
  if {![dict exists $chain_ports $domain]} {
    utl::error FLW 912 "scan flops clocked from $domain, which has no chain"
  }
}

# The chains of a domain cut its flops into slices along the edge that holds their
# ports, in the ports' order. Each chain runs away from that edge through one half of
# its slice and back through the other half, so it starts and ends near its ports.
set die [$block getDieArea]
set chain_report [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {domain flops} $domains {
  set along 1
  set away_sign -1
  set edge [$die yMax]
  set box [[chain_port $block scan_in [lindex [dict get $chain_ports $domain] 0]] getBBox]
  if {[$box xMin] <= [$die xMin]} {
    set along 2
    set away_sign 1
    set edge [$die xMin]
  }

  set chains {}
  foreach index [dict get $chain_ports $domain] {
    set box [[chain_port $block scan_in $index] getBBox]
    set position [expr {$along == 1 ? [$box xMin] : [$box yMin]}]
    lappend chains [list $index $position]
  }
  set chains [lmap chain [lsort -integer -index 1 $chains] {lindex $chain 0}]

  set located {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {$along == 1 ? $away_sign * ($y - $edge) : $away_sign * ($x - $edge)}]
    lappend located [list $inst [expr {$along == 1 ? $x : $y}] $distance]
  }
  set located [lsort -integer -index 1 $located]
  set count [llength $located]
  set share [llength $chains]
  for {set slice 0} {$slice < $share} {incr slice} {
    set members [lrange $located [expr {$slice * $count / $share}] [expr {($slice + 1) * $count / $share - 1}]]
    set middle [expr {[llength $members] / 2}]
    set out [lsort -integer -increasing -index 2 [lrange $members 0 [expr {$middle - 1}]]]
    set back [lsort -integer -decreasing -index 2 [lrange $members $middle end]]
    set order [lmap member [concat $out $back] {lindex $member 0}]

    # a chain may not end on the first stage of a synchronizer
    set tail [expr {[llength $order] - 1}]
    while {$tail > 0 && [string match *first_stage* [[lindex $order $tail] getName]]} {
      incr tail -1
    }
    if {$tail != [llength $order] - 1} {
      set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]
    }

    # stitch
    set index [lindex $chains $slice]
    set port [chain_port $block scan_in $index]
    set net [$port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$port getName]]
      $port connect $net
    }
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
    set port [chain_port $block scan_out $index]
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
