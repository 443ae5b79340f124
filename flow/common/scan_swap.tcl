set block [ord::get_db_block]
set db [ord::get_db]

# scan enable net
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  utl::error FLW 901 "no scan_en port on [$block getName]"
}
set scan_enable_net [$scan_enable_port getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable_net
}

# flops to swap
# ASAP7 has no scan twin of DFFHQx4 and no scan flop with an asynchronous reset or a
# falling edge, so only DFFHQNx1 to x3 may reach this point. SDFHx* has the same QN,
# so the functional logic is unchanged.
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> strength vt]} {
    lappend flops [list $inst $strength $vt]
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
    utl::error FLW 902 "[$inst getName] is a $master_name, which has no scan flop to replace it"
  }
}

# swap by recreating each flop under its own name
foreach flop $flops {
  lassign $flop inst strength vt
  set name [$inst getName]
  set scan_master [$db findMaster SDFHx${strength}_ASAP7_75t_$vt]
  set nets {}
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $term] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
}
utl::info FLW 903 "Swapped [llength $flops] flip-flops for scan flip-flops."
