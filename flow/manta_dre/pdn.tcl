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
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 5.4

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# default V6 cuts stand closer than the deck's spacing rule
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# partitions, reached at their M6 supply pins from the M7 straps
set partitions {}
foreach inst [find_macros] {
  set name [[$inst getMaster] getName]
  if {$name ni $partitions} {
    lappend partitions $name
  }
}
define_pdn_grid -macro -cells $partitions -voltage_domains CORE -name partitions
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
