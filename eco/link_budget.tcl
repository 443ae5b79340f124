source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BUDGET_ODB)
set corner [lindex $::env(CORNERS) 0]

# The SDC places its port budgets by the clock arrivals on these parasitics, and its
# output loads spoil them until they are read again. A database without its extraction
# (BUDGET_SPEF empty), such as the ECO's before its detailed route, is timed on the
# placement estimate, which serves only to compare it with another on that estimate.
proc annotate {} {
  if {$::env(BUDGET_SPEF) eq ""} {
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
  } else {
    read_spef $::env(BUDGET_SPEF)
  }
}
annotate
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
annotate

foreach name [array names ::clock_arrival::chosen clk,*] {
  utl::info FLW 980 "budgets count from [lindex [split $name ,] 1], the register nearest the mean arrival of clk"
}

# worst slack of each port group
# Setup is judged at the slow corner and hold at the fast one, each from or to the
# group's ports alone.
set side [expr {$corner eq "fast" ? "min" : "max"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]
set sdc [file rootname [file tail $::env(LEVEL_SDC)]]
foreach group {lnk_snp_req lnk_snp_rsp lnk_rd_req lnk_rd_dat dsc} {
  foreach direction {input output} {
    set ports [get_ports -quiet -filter "direction == $direction" ${group}_*]
    if {![llength $ports]} {
      continue
    }
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $through $ports -path_delay $side -group_path_count 100000 -sort_by_slack]
    if {![llength $paths]} {
      utl::warn FLW 981 "$group ${direction}s: no constrained path"
      continue
    }
    set worst [lindex $paths 0]
    set missed 0
    foreach path $paths {
      if {[get_property $path slack] < 0} {
        incr missed
      }
    }
    utl::info FLW 982 [format "%-16s %-12s %-7s %-5s %-6s %8.1f ps  %4d of %4d endpoints missed  %s to %s" $sdc $group $direction \
      $corner $check [get_property $worst slack] $missed [llength $paths] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  }
}
