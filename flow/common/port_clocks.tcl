source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set corner [lindex $::env(CORNERS) 0]

# flip-flops behind each port, through buffers and inverters only
proc port_registers {port} {
  set found {}
  set nets [list [$port getNet]]
  set input [expr {[$port getIoType] eq "INPUT"}]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master]} {
          if {[[$iterm getMTerm] getName] ne "SE"} {
            lappend found $inst
          }
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          lappend next [expr {$input ? [[$inst getFirstOutput] getNet] : [[$inst getFirstInput] getNet]}]
        }
      }
    }
    set nets $next
  }
  return $found
}

set registers {}
foreach port [$block getBTerms] {
  if {[$port getName] in {clk scan_en} || [$port getSigType] in {POWER GROUND}} {
    continue
  }
  foreach inst [port_registers $port] {
    dict set registers [$inst getName] 1
  }
}

# insertion delay, midway between early and late, as the port budgets count it
proc summary {values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%d registers, min %.1f ps, mean %.1f ps, max %.1f ps" [llength $values] [lindex $values 0] $mean [lindex $values end]]
}

set port_values {}
set all_values {}
set ports_by_latency {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  set latency [expr {1e12 * [lindex [dict values $corners] 0]}]
  lappend all_values $latency
  if {[dict exists $registers [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
    lappend port_values $latency
    lappend ports_by_latency [list $latency [get_full_name $pin]]
  }
}
set ports_by_latency [lsort -real -index 0 $ports_by_latency]
set report [open $::env(REPORTS_DIR)/port_clocks_$corner.txt w]
puts $report "corner $corner"
puts $report "port registers: [summary $port_values]"
puts $report "all flip-flops: [summary $all_values]"
foreach {label items} [list earliest [lrange $ports_by_latency 0 4] latest [lrange $ports_by_latency end-4 end]] {
  foreach item $items {
    puts $report "$label port register: [lindex $item 1] [format %.1f [lindex $item 0]] ps"
  }
}
close $report
puts [exec cat $::env(REPORTS_DIR)/port_clocks_$corner.txt]
