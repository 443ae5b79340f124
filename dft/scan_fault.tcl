source [file join [file dirname [info script]] signal_netlist.tcl]

read_db $::env(DFT_DB)
set block [ord::get_db_block]

# "skip CHAIN STAGE" bypasses one flop, "cross CHAIN OTHER" swaps two chains' inputs
lassign $::env(DFT_FAULT) kind first second

# stage names from the chain order that the netlist step wrote
proc chain_stages {path index} {
  set stages {}
  set current -1
  set stream [open $path r]
  while {[gets $stream line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> found]} {
      set current $found
    } elseif {$current == $index && [string trim $line] ne ""} {
      lappend stages [string trim $line]
    }
  }
  close $stream
  return $stages
}

proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error DFT 21 "no instance $name"
  }
  return $inst
}

switch $kind {
  skip {
    set stages [chain_stages $::env(DFT_ORDER) $first]
    if {$second < 1 || $second >= [llength $stages] - 1} {
      utl::error DFT 22 "chain $first has no inner stage $second"
    }
    set before [find_inst $block [lindex $stages [expr {$second - 1}]]]
    set after [find_inst $block [lindex $stages [expr {$second + 1}]]]
    set scan_input [$after findITerm SI]
    $scan_input disconnect
    $scan_input connect [[$before findITerm QN] getNet]
  }
  cross {
    set first_stage [find_inst $block [lindex [chain_stages $::env(DFT_ORDER) $first] 0]]
    set second_stage [find_inst $block [lindex [chain_stages $::env(DFT_ORDER) $second] 0]]
    set first_input [$first_stage findITerm SI]
    set second_input [$second_stage findITerm SI]
    set first_net [$first_input getNet]
    set second_net [$second_input getNet]
    $first_input disconnect
    $second_input disconnect
    $first_input connect $second_net
    $second_input connect $first_net
  }
  default {
    utl::error DFT 23 "unknown fault $kind"
  }
}

write_signal_netlist $block $::env(DFT_NETLIST)
