set block [ord::get_db_block]

# output register paths sized for their wires
# Global placement leaves most of the bank's output registers 40 to 140 um from their
# pins (run L4), pulled toward the fill buffers and the SEC-DED decoder that feed them.
# Moving them to their pins crowded the rows above the tag macros with the fill data's
# horizontal wires, which the global route could not clear (run L5). They stay where
# placement put them, and the path from each register to its pin is sized for its wire
# instead: the register as SDFHx3, the inverter after its QN as INVx4 and the buffers as
# BUFx4, all LVT. run L4 had SDFHx1, INVx1 and BUFx2 there and met lin_data[139] with
# -0.4 ps of its 326 ps.
set stronger {SDFH SDFHx3_ASAP7_75t_L INV INVx4_ASAP7_75t_L BUF BUFx4_ASAP7_75t_L}

proc output_cells {port} {
  set cells {}
  set net [$port getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF)} $master]} {
        return [concat $cells [list $inst]]
      }
      if {[regexp {^(BUF|INV)} $master]} {
        lappend cells $inst
        set next [$inst getFirstInput]
      }
    }
    set net [expr {$next eq "NULL" ? "NULL" : [$next getNet]}]
  }
  return {}
}

set db [ord::get_db]
set resized 0
set registers 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT"} {
    continue
  }
  set cells [output_cells $port]
  if {![llength $cells]} {
    continue
  }
  incr registers
  foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {![regexp {^(SDFH|INV|BUF)x(\d+)} $name -> kind strength]} {
      continue
    }
    set target [dict get $stronger $kind]
    regexp {x(\d+)} $target -> target_strength
    if {$strength < $target_strength} {
      $inst swapMaster [$db findMaster $target]
      incr resized
    }
  }
}
utl::info FLW 915 "Sized $resized cells on the paths of $registers output registers."

# output buffers at their pins (OUTPUT_BUFFERS_AT_PINS=1, the default in config.mk)
# The last buffer of an output path then drives the top's wire alone, and the bank's own
# line from the register ends at that buffer's input. Without it the buffer sits near
# the register: run L7 drove 162 of its 630 outputs from over 20 um (lin_valid from
# 84.8 um), the view folds that line into its arc, and flat timing of run F13 read the
# far end of lin_valid's line at 455.8 ps where the views read 214.4 ps. The trial L10
# moved 236 buffers this way with the bank's timing at global route unchanged.
if {[env_var_equals OUTPUT_BUFFERS_AT_PINS 1]} {
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set moved 0
  foreach port [$block getBTerms] {
    if {[$port getIoType] ne "OUTPUT"} {
      continue
    }
    set box [$port getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [[$port getNet] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }
      set location [$inst getLocation]
      if {abs([lindex $location 0] - $px) + abs([lindex $location 1] - $py) <= 10000} {
        continue
      }
      set width [[$inst getMaster] getWidth]
      set x [expr {max([$core xMin], min([$core xMax] - $width, $px - $width / 2))}]
      set y [expr {max([$core yMin], min([$core yMax] - $row_height, $py))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  utl::info FLW 916 "Moved $moved output buffers to their pins."
}
