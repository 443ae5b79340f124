set block [ord::get_db_block]

# link and descriptor port registers at their pins
# Global placement pulls each port register toward the crossbar it feeds, up to 176 um
# from its pin. Every link and descriptor port is a flip-flop at the boundary, so the
# register and any buffer between it and the pin go back to the pin here, and detailed
# placement legalizes them in the rows under the north edge.
proc port_cells {port} {
  set cells {}
  set net [$port getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$port getIoType] eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      if {[regexp {^(DFF|SDF)} $master]} {
        return [concat $cells [list $inst]]
      }
      if {[regexp {^(BUF|INV|HB)} $master] && $next eq "NULL"} {
        lappend cells $inst
        set next [expr {[$port getIoType] eq "INPUT" ? [$inst getFirstOutput] : [$inst getFirstInput]}]
      }
    }
    set net [expr {$next eq "NULL" ? "NULL" : [$next getNet]}]
  }
  return {}
}

# Revision B moves the descriptor pins 80 um east with the clock tree frozen, so its
# registers cannot follow them. They stand halfway, 40 um east of the base pins, and
# each revision drives 40 um of wire.
set descriptor_offset [ord::microns_to_dbu 40.0]

set core_top [[$block getCoreArea] yMax]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach port [$block getBTerms] {
  if {![regexp {^(lnk_|dsc_)} [$port getName]]} {
    continue
  }
  set box [$port getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set cells [port_cells $port]
  foreach inst $cells {
    set x $pin_x
    if {[string match dsc_* [$port getName]] && $inst eq [lindex $cells end]} {
      incr x $descriptor_offset
    }
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {$x - $width / 2}] [expr {$core_top - $row_height}]
    $inst setPlacementStatus PLACED
    incr moved
  }
}
utl::info FLW 951 "Moved $moved link and descriptor port cells to their pins."
