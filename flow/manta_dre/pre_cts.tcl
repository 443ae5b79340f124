# clock distribution
# A spine of short BUFx12 stages runs from the clock pin to a tap above each partition's
# clock pin. Each tap drives the partition through a stub buffer and the top's registers
# around it through a local root, so that both share the spine until the tap. The tree
# builder then builds only the local trees and the gates' trees below the taps.
global stage_um buffer_master taps
set block [ord::get_db_block]
set stage_um 40.0
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc clock_buffer {name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::buffer_master $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $output
}

# stages evenly along an L from x y to to_x to_y, the vertical part first, the last one at the end
proc spine_run {prefix net x y to_x to_y stages} {
  set vertical [expr {$to_y - $y}]
  set horizontal [expr {$to_x - $x}]
  set length [expr {abs($vertical) + abs($horizontal)}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / double($stages)}]
    if {$along <= abs($vertical)} {
      set stage_x $x
      set stage_y [expr {$y + ($vertical < 0 ? -$along : $along)}]
    } else {
      set stage_x [expr {$x + ($horizontal < 0 ? -1 : 1) * ($along - abs($vertical))}]
      set stage_y $to_y
    }
    set net [clock_buffer ${prefix}_$stage $stage_x $stage_y $net]
  }
  return $net
}

# stages evenly along a path of points, the last one at its end
proc path_length {points} {
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $length
}

proc spine_path {prefix net points stages} {
  set length [path_length $points]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / double($stages)}]
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
      lassign $from x0 y0
      lassign $to x1 y1
      set segment [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$along <= $segment + 1e-6 || $to eq [lindex $points end]} {
        set fraction [expr {$segment > 0 ? min(1.0, $along / $segment) : 1.0}]
        set stage_x [expr {$x0 + ($x1 - $x0) * $fraction}]
        set stage_y [expr {$y0 + ($y1 - $y0) * $fraction}]
        break
      }
      set along [expr {$along - $segment}]
    }
    set net [clock_buffer ${prefix}_$stage $stage_x $stage_y $net]
  }
  return $net
}

proc stages_for {length} {
  return [expr {max(1, int(ceil($length / $::stage_um - 1e-6)))}]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# partition clock pins off the net
# The tree builder would clock the partitions on a macro tree balanced through their
# views, apart from the top's registers.
set port [$block findBTerm clk]
set clock_net [$port getNet]
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![regexp {^dre_} [$master getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {[$iterm getNet] ne $clock_net} {
    utl::error FLW 1050 "[$inst getName]/clk is not on the clock net [$clock_net getName]"
  }
  $iterm disconnect
  lassign [pin_center $iterm] pin_x pin_y
  lappend taps [list [$inst getName] $pin_x $pin_y]
}
set taps [lsort -real -index 1 $taps]
utl::info FLW 1053 "[llength $taps] partition clock pins off the clock tree"

# spine geometry
# The center node lies midway between the outermost taps. Taps more than a stage from
# it pair up on each side at a node between them, and every tap gets as many stages
# after the center as the farthest one, so that its delay is the same number of
# buffers.
set spine_y [expr {[tcl::mathfunc::max {*}[lmap tap $taps {lindex $tap 2}]] + 3.5}]
set center_x [expr {([lindex $taps 0 1] + [lindex $taps end 1]) / 2.0}]
set sides {west {} east {}}
set near {}
foreach tap $taps {
  set x [lindex $tap 1]
  if {abs($x - $center_x) <= $stage_um} {
    lappend near $tap
  } else {
    dict lappend sides [expr {$x < $center_x ? "west" : "east"}] $tap
  }
}
set side_stages 0
set tap_stages 0
dict for {side members} $sides {
  if {![llength $members]} {
    continue
  }
  set node_x [expr {[tcl::mathop::+ {*}[lmap tap $members {lindex $tap 1}]] / double([llength $members])}]
  dict set nodes $side $node_x
  set side_stages [expr {max($side_stages, [stages_for [expr {abs($node_x - $center_x)}]])}]
  foreach tap $members {
    set tap_stages [expr {max($tap_stages, [stages_for [expr {abs([lindex $tap 1] - $node_x)}]])}]
  }
}

# trunk from the clock pin to the center
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [ord::dbu_to_microns [$port_box xMax]]
set port_y [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
# The trunk runs a row of its own, above the west branch: on the spine row itself, its
# stages and wires shared the run from the clock pin to W with the west branch, whose
# stages then took 60 ps where the east branch's took 43, and the west banks arrived 41
# ps after the east ones on the global route (run F6).
set trunk_rise 4.0
set trunk_y [expr {$spine_y + $trunk_rise}]
set trunk_stages [stages_for [expr {abs($port_y - $trunk_y) + abs($center_x - $port_x)}]]
set center [spine_run clock_trunk $clock_net [expr {$port_x + 2.0}] $port_y $center_x $trunk_y $trunk_stages]

# branches to the taps
set tap_nets {}
dict for {side members} $sides {
  if {![llength $members]} {
    continue
  }
  set node_x [dict get $nodes $side]
  set node [spine_run clock_${side} $center $center_x $spine_y $node_x $spine_y $side_stages]
  foreach tap $members {
    lassign $tap name x
    dict set tap_nets $name [spine_run clock_branch_$name $node $node_x $spine_y $x $spine_y $tap_stages]
  }
}
# A tap near the center gets a branch with as much wire as the others: a loop out along a
# row above the spine and back along another to the tap. With the same stages on a 20.7
# um run, the ring partition's branch was balanced on the placement estimate but arrived
# 108 ps (SS) and 79 ps (FF) early on the global route, a lag of wire that gate pads match
# at one corner only (run F5). The loop keeps off the spine row, where its way back ran
# beside the branch to u_bank2 and left that bank 30 ps late (run F7), and off the
# trunk's row, which lies on the other side of the center.
set branch_lengths {}
dict for {side members} $sides {
  foreach tap $members {
    set node_x [dict get $nodes $side]
    lappend branch_lengths [expr {abs($node_x - $center_x) + abs([lindex $tap 1] - $node_x)}]
  }
}
set loop_rise 8.0
set loop_return [expr {$spine_y + $trunk_rise}]
foreach tap $near {
  lassign $tap name x
  set stages [expr {$side_stages + $tap_stages}]
  if {![llength $branch_lengths]} {
    dict set tap_nets $name [spine_run clock_branch_$name $center $center_x $spine_y $x $spine_y $stages]
    continue
  }
  set length [expr {[tcl::mathop::+ {*}$branch_lengths] / double([llength $branch_lengths])}]
  # the loop turns on the side of the tap, far enough out to give the branch its length
  set direction [expr {$x >= $center_x ? 1 : -1}]
  set turn_x [expr {($length - 2 * $loop_rise + $center_x + $x) / 2.0}]
  if {$direction < 0} {
    set turn_x [expr {$center_x + $x - $turn_x}]
  }
  set points [list [list $center_x $spine_y] [list $center_x [expr {$spine_y + $loop_rise}]] \
    [list $turn_x [expr {$spine_y + $loop_rise}]] [list $turn_x $loop_return] [list $x $loop_return] \
    [list $x $spine_y]]
  dict set tap_nets $name [spine_path clock_branch_$name $center $points $stages]
  utl::info FLW 1067 [format "branch to %s: %d stages on a loop of %.1f um turning at x = %.1f um" \
    $name $stages [path_length $points] $turn_x]
}
utl::info FLW 1054 [format "spine: %d trunk stages to x = %.1f um, %d to each side node, %d to each tap, row at y = %.1f um" \
  $trunk_stages $center_x $side_stages $tap_stages $spine_y]

# spine wires at double spacing on M6 and M7, where they run, and at the minimum width
# A double-width rule gave the spine's short M4 and M5 segments wires whose via landings
# the router could not make rectangular (run F11: 267 Rect Only violations on spine
# nets), and on M6 and M7 a width that the kit forbids (M6.W.3, M7.W.3: 51 markers on run
# F14). The technology LEF asks 0.072 um beside any wider M6 or M7 wire, more than the
# rule's spacing, and F14 held two such gaps. Triple width overflowed the top's global
# route in the strip (GRT-0116 on 223 gcells), and 0.072 um or triple spacing stopped the
# global router at its start (GRT-0228). At the minimum width a 40 um stage adds about
# 0.5 kohm of M6.
create_ndr -name clock_spine -spacing {M1:M5 *1 M6:M7 *2} -width {M1:M7 *1}
assign_ndr -ndr clock_spine -net [$clock_net getName]
foreach net [$block getNets] {
  if {[regexp {^clock_(trunk|west|east|branch)_.*_out$} [$net getName]]} {
    assign_ndr -ndr clock_spine -net [$net getName]
  }
}

# a stub at each partition's pin
foreach tap $taps {
  lassign $tap name x y
  set tap_net [dict get $tap_nets $name]
  set stub [clock_buffer clock_stub_$name $x [expr {$y + 1.0}] $tap_net]
  [[$block findInst $name] findITerm clk] connect $stub
}

proc nearest_tap {x} {
  set best ""
  foreach tap $::region_taps {
    if {$best eq "" || abs([lindex $tap 1] - $x) < abs([lindex $tap 1] - $best_x)} {
      set best [lindex $tap 0]
      set best_x [lindex $tap 1]
    }
  }
  return $best
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# regions
# A tap with fewer than 20 of the top's registers nearest to it gets no local tree, and
# those registers join the next tap, because a tree of a few sinks is all pad.
global region_taps
set region_taps $taps
set counts {}
foreach iterm [$clock_net getITerms] {
  dict incr counts [nearest_tap [lindex [inst_center [$iterm getInst]] 0]]
}
foreach gate_iterm [$clock_net getITerms] {
  set inst [$gate_iterm getInst]
  if {[is_clock_gate $inst]} {
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm getInst] ne $inst} {
        dict incr counts [nearest_tap [lindex [inst_center [$iterm getInst]] 0]]
      }
    }
  }
}
set region_taps {}
foreach tap $taps {
  if {[dict exists $counts [lindex $tap 0]] && [dict get $counts [lindex $tap 0]] >= 20} {
    lappend region_taps $tap
  }
}
utl::info FLW 1058 "registers nearest each tap: $counts; local trees at [lmap tap $region_taps {lindex $tap 0}]"

# local roots
# The local root drives the top's registers nearest the tap, and a gate root the clock
# gates among them. The gates have a tree of their own, apart from the local tree, so
# that each gate and its registers can be balanced against the local tree instead of
# following its last level.
foreach tap $region_taps {
  lassign $tap name x y
  set tap_net [dict get $tap_nets $name]
  dict set local_nets $name [clock_buffer clock_local_$name [expr {$x + 2.0}] [expr {$spine_y + 2.0}] $tap_net]
  dict set gate_nets $name [clock_buffer clock_gates_$name [expr {$x - 2.0}] [expr {$spine_y + 2.0}] $tap_net]
}

# clock gates by region
# A gate whose registers lie around several taps is copied once for each further
# region, with the same enable and test enable, and each copy clocks the registers of
# its region. The copy stands at the center of its registers.
set gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[is_clock_gate $inst]} {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set regions {}
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] ne $gate} {
      dict lappend regions [nearest_tap [lindex [inst_center [$iterm getInst]] 0]] $iterm
    }
  }
  set own [nearest_tap [lindex [inst_center $gate] 0]]
  if {![dict exists $regions $own]} {
    set own [lindex [dict keys $regions] 0]
  }
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect [dict get $gate_nets $own]
  dict for {region sinks} $regions {
    if {$region eq $own} {
      continue
    }
    set name [$gate getName]_$region
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach iterm [$gate getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin in {CLK GCLK} || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      [$copy findITerm $pin] connect [$iterm getNet]
    }
    [$copy findITerm CLK] connect [dict get $gate_nets $region]
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$copy findITerm GCLK] connect $output
    set xs {}
    set ys {}
    foreach iterm $sinks {
      lassign [inst_center [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
      $iterm disconnect
      $iterm connect $output
    }
    $copy setLocation [ord::microns_to_dbu [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
      [ord::microns_to_dbu [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    $copy setPlacementStatus PLACED
    incr copies
  }
}
utl::info FLW 1055 "[llength $gates] clock gates, $copies copies for further regions"

# registers to their local roots
set moved {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match clock_trunk_* [$inst getName]]} {
    continue
  }
  set region [nearest_tap [lindex [inst_center $inst] 0]]
  $iterm disconnect
  $iterm connect [dict get $local_nets $region]
  dict incr moved $region
}
utl::info FLW 1056 "registers by tap: $moved"

# The spine and the stubs are legalized and then held. The roots are left to the tree
# builder, which moves each toward the center of its sinks: held at the tap, their trees
# came out up to 60 ps later than the partitions and the balance needed far more pads
# (run F4).
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|west|east|branch|stub)_} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# tree builder on the local and gated nets only
# Named nets keep the spine from being buffered again. The APB clock and its gates'
# nets are named with them. Sink clusters are held to 30 um, because a cluster of the
# APB request gate spread over 87 um reached 160.9 ps of clock slew at TT in run F2.
set tree_nets [concat [dict values $local_nets] [dict values $gate_nets]]
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    lappend tree_nets [[$inst findITerm GCLK] getNet]
  }
}
lappend tree_nets [[$block findBTerm apb_pclk] getNet]
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_max_diameter 30 -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join [lmap net $tree_nets {$net getName}]]]
utl::info FLW 1057 "clock tree on [llength $tree_nets] nets"

set ::clock_spine_taps $taps
