# detailed route, handed to a new session on DRT-1231
# The router can stop with DRT-1231 (a pin without an access point) on a net that kept
# its wires. That net and the nets on the cells around the pin then lose their wires,
# and the database is written for a new session of the stage, which routes again (three
# attempts in all), so that the router starts from the written database and not from
# whatever the failed attempt left in memory.
proc destroy_wires_near {block inst} {
  set box [$inst getBBox]
  set left [expr {[$box xMin] - [ord::microns_to_dbu 1.0]}]
  set right [expr {[$box xMax] + [ord::microns_to_dbu 1.0]}]
  set bottom [expr {[$box yMin] - [$box getDY]}]
  set top [expr {[$box yMax] + [$box getDY]}]
  set nets {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] <= $left || [$other_box xMin] >= $right
        || [$other_box yMax] <= $bottom || [$other_box yMin] >= $top} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set nets [$net getName] 1
      }
    }
  }
  return [dict keys $nets]
}

proc route_changed_nets {block retry} {
  set attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 1}]
  set ::route_log ""
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1 \
    -drc_report_iter_step 5]
  if {![catch {tee -variable ::route_log [list detailed_route {*}$route_args]} message]} {
    if {[drt::detailed_route_num_drvs] > 0} {
      utl::error FLW 962 "Detailed route left [drt::detailed_route_num_drvs] violations."
    }
    return
  }
  set pin [lindex [regexp -inline {Pin (\S+) does not have access point} "$::route_log\n$message"] 1]
  if {$pin eq "" || $attempt >= 3} {
    utl::error FLW 958 "Detailed route stopped on attempt $attempt: $message"
  }
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 959 "Detailed route stopped on pin $pin, whose cell is not in the database."
  }
  set nets [destroy_wires_near $block $inst]
  orfs_write_db $retry
  utl::warn FLW 960 "Attempt $attempt: pin $pin had no access point. [llength $nets] nets on and around\
    [$inst getName] lost their wires ([join [lrange $nets 0 7] {, }]), and attempt [expr {$attempt + 1}]\
    routes again in a new session."
  exit
}
