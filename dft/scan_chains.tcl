source [file join [file dirname [info script]] signal_netlist.tcl]

set level $::env(DFT_LEVEL)
set out_dir $::env(DFT_OUT)
read_db $::env(DFT_DB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  utl::error DFT 1 "$::env(DFT_DB) holds [$block getName], not $level"
}

# chains of the partitions, for a top whose chains run through them
set partition_chains [dict create]
set partition_files {}
if {[info exists ::env(DFT_PARTITION_CHAINS)]} {
  set partition_files $::env(DFT_PARTITION_CHAINS)
}
foreach file $partition_files {
  set stream [open $file r]
  set master [file rootname [file tail $file]]
  regsub {_chains$} $master {} master
  while {[gets $stream line] >= 0} {
    if {[regexp {^chain (\d+) length (\d+) inversions (\d+)} $line -> index length inversions]} {
      dict set partition_chains $master $index [list $length $inversions]
    }
  }
  close $stream
}

proc is_pass_through {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc bus_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} {
    return $index
  }
  return 0
}

# scan loads of a net, through buffers and inverters: {object kind inversions}
proc scan_loads {net inversions depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      if {[string match {scan_in*} $pin]} {
        lappend found [list $iterm partition $inversions]
      }
    } elseif {$pin eq "SI"} {
      lappend found [list $iterm flop $inversions]
    } elseif {$depth > 0 && [is_pass_through $inst]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set step [expr {[is_inverter $inst] ? 1 : 0}]
        lappend found {*}[scan_loads [$output getNet] [expr {$inversions + $step}] [expr {$depth - 1}]]
      }
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT" && [string match {scan_out*} [$port getName]]} {
      lappend found [list $port port $inversions]
    }
  }
  return $found
}

# trace each chain from its scan_in port
set scan_inputs {}
foreach port [$block getBTerms] {
  if {[string match {scan_in*} [$port getName]]} {
    lappend scan_inputs [list $port [bus_index [$port getName]]]
  }
}
set scan_inputs [lsort -integer -index 1 $scan_inputs]
if {[llength $scan_inputs] == 0} {
  utl::error DFT 2 "$level has no scan_in port"
}

set chain_file [open $out_dir/${level}_chains.txt w]
set order_file [open $out_dir/${level}_order.txt w]
foreach entry $scan_inputs {
  lassign $entry port index
  set net [$port getNet]
  if {$net eq "NULL"} {
    utl::error DFT 3 "[$port getName] is not connected"
  }
  set length 0
  set inversions 0
  set through {}
  set flops {}
  set visited [dict create]
  while {1} {
    set loads [scan_loads $net 0 32]
    if {[llength $loads] != 1} {
      utl::error DFT 4 "chain $index: [llength $loads] scan loads on net [$net getName]"
    }
    lassign [lindex $loads 0] load kind steps
    incr inversions $steps
    if {$kind eq "port"} {
      if {[$load getName] ne "scan_out\[$index\]" && !([$load getName] eq "scan_out" && $index == 0)} {
        utl::error DFT 5 "chain $index ends at [$load getName]"
      }
      break
    }
    set inst [$load getInst]
    if {[dict exists $visited [$inst getName]]} {
      utl::error DFT 6 "chain $index loops at [$inst getName]"
    }
    dict set visited [$inst getName] 1
    if {$kind eq "partition"} {
      set master [[$inst getMaster] getName]
      set bit [bus_index [[$load getMTerm] getName]]
      if {![dict exists $partition_chains $master $bit]} {
        utl::error DFT 7 "chain $index enters [$inst getName] chain $bit, whose chains were not given"
      }
      lassign [dict get $partition_chains $master $bit] inner_length inner_inversions
      incr length $inner_length
      incr inversions $inner_inversions
      lappend through "[$inst getName]:$bit"
      set output [$inst findITerm "scan_out\[$bit\]"]
    } else {
      # every scan flop drives the chain from QN
      incr length
      incr inversions
      lappend flops [$inst getName]
      set output [$inst findITerm QN]
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      utl::error DFT 8 "chain $index stops at [$inst getName]"
    }
    set net [$output getNet]
  }
  puts $chain_file "chain $index length $length inversions $inversions through [expr {[llength $through] ? [join $through ,] : "-"}]"
  puts $order_file "chain $index length [llength $flops]"
  foreach flop $flops {
    puts $order_file "  $flop"
  }
  utl::info DFT 9 "chain $index: $length flops, $inversions inversions[expr {[llength $through] ? ", through [join $through ,]" : ""}]"
}
close $chain_file
close $order_file

# ports, one bit a line, for the bench
set port_file [open $out_dir/${level}_ports.txt w]
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  puts $port_file "[string tolower [$port getIoType]] [$port getName]"
}
close $port_file

write_signal_netlist $block $out_dir/${level}.v
