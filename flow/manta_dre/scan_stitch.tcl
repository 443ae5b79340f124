set block [ord::get_db_block]

# coarse placement to order the chains
# The pins are placed in the floorplan, so the stock flow skips this step.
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

# chains of the top's own flops
# Bits 6 to 33 of scan_in and scan_out already run through the partitions in the
# netlist, so only bits 0 to 4 (clk) and 5 (apb_pclk) are stitched here.
set chain_ports {clk {0 1 2 3 4} apb_pclk {5}}

proc clock_port {iterm} {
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
  utl::error FLW 941 "the clock of [[$iterm getInst] getName] comes from no port"
}

set domains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_port [$inst findITerm CLK]] $inst
  }
}
foreach domain [dict keys $domains] {
  if {![dict exists $chain_ports $domain]} {
    utl::error FLW 942 "scan flops clocked from $domain, which has no chain"
  }
}

# order by location
# Each chain takes a band of its domain's flops from south to north. It runs east
# along the lower half of the band and back west along the upper half, so that it
# starts and ends at the west edge, where its ports are.
set chain_report [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {domain flops} $domains {
  set chains [dict get $chain_ports $domain]
  set located {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend located [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set located [lsort -integer -index 2 $located]
  set count [llength $located]
  set share [llength $chains]
  for {set slice 0} {$slice < $share} {incr slice} {
    set members [lrange $located [expr {$slice * $count / $share}] [expr {($slice + 1) * $count / $share - 1}]]
    set middle [expr {[llength $members] / 2}]
    set out [lsort -integer -increasing -index 1 [lrange $members 0 [expr {$middle - 1}]]]
    set back [lsort -integer -decreasing -index 1 [lrange $members $middle end]]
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
    set port [$block findBTerm "scan_in\[$index\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$index\]"]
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
    utl::info FLW 943 "Scan chain $index: [llength $order] flops of $domain."
  }
}
close $chain_report
