source $::env(SCRIPTS_DIR)/util.tcl

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid of the strip and the west margin
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Each M5 strap stands midway between two north pins, VDD and VSS in neighboring gaps and
# a pair every twelve gaps, so that no pin's track runs into a strap. M6 straps are sparse
# because M6 carries the strip's horizontal buses.
set block [ord::get_db_block]
set pin_box [lindex [[lindex [[$block findBTerm lnk_snp_req_valid] getBPins] 0] getBoxes] 0]
set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set strap_offset [expr {fmod($pin_x + 0.192 - 0.06 - $core_x, 4.608)}]
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.264 -pitch 4.608 -offset $strap_offset
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 2.16
# M7 pairs every 10.8 um cross the whole die, which keeps most of the strip's M7 free for
# the clock spine and the vertical hops of the buses.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 5.4

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# default V6 cuts stand closer than the deck's spacing rule
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# partitions, reached at their M6 supply pins from the M7 straps
set partition_masters {}
set partition_insts {}
foreach inst [find_macros] {
  lappend partition_insts $inst
  set name [[$inst getMaster] getName]
  if {$name ni $partition_masters} {
    lappend partition_masters $name
  }
}
define_pdn_grid -macro -cells $partition_masters -voltage_domains CORE -name partitions
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
pdngen

# Sign-off draws a partition's whole current at the midpoint of each of its M6 pins, and
# with a pair every 10.8 um the top dropped 2.14% there (run F2). Over the partitions,
# where M7 carries no signal, a pair stands every 1.8 um. A macro grid's M7 straps would
# cut the top grid's over the instance and part the partitions' straps from the strip's,
# so they are added in a second pass.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
foreach inst $partition_insts {
  set name [$inst getName]
  set inst_x [expr {[ord::dbu_to_microns [lindex [$inst getLocation] 0]] - $core_x}]
  set offset [expr {1.8 - fmod($inst_x - 5.4, 1.8)}]
  define_pdn_grid -macro -instances "^${name}\$" -voltage_domains CORE -name $name
  add_pdn_stripe -grid $name -layer M7 -width 0.544 -spacing 0.096 -pitch 1.8 -offset $offset
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch {0.34 0.08}
}
pdngen

# The chip reaches the block at its pins alone, so the partitions' straps join the M7
# pins of the top grid. No grid is left for the flow's own pdngen call that follows.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set pin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
  set pinned {}
  foreach box [$pin getBoxes] {
    lappend pinned [[$box getTechLayer] getName]/[$box xMin]
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7" && "M7/[$box xMin]" ni $pinned} {
        odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
pdngen -reset
