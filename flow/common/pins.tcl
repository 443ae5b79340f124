# Pins sit on the tracks of their layer, with free tracks between them for the top.
# On the north edge the pattern repeats every 0.144 um, the common multiple of the
# M3 and M5 pitches. A normal group takes one M3 and one M5 pin in each step, and a
# dense group a second M3 pin. Side pins use M4 only, because the supply pins are on
# M6.

set ::pin_step 0.144
set ::pin_patterns {
  normal {{M3 0.009} {M5 0.060}}
  dense {{M3 0.009} {M5 0.060} {M3 0.081}}
}
set ::side_pin_pitch 0.096
set ::side_pin_offset 0.012
set ::pin_depth 0.288

proc die_box {} {
  set box [[ord::get_db_block] getDieArea]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# the bits of a bus, highest first, or a single port
proc bus {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port ne "NULL"} {
    return [list $name]
  }
  set bits {}
  foreach port [$block getBTerms] {
    if {[regexp {^(.*)\[(\d+)\]$} [$port getName] -> base index] && $base eq $name} {
      lappend bits [list $index [$port getName]]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 921 "no port or bus named $name"
  }
  return [lmap bit [lsort -integer -decreasing -index 0 $bits] {lindex $bit 1}]
}

proc layer_width {layer} {
  set tech [[ord::get_db] getTech]
  return [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]]
}

# place pins west to east on the north edge from x, and return the x after them
proc place_north {names x pattern} {
  lassign [die_box] die_x0 die_y0 die_x1 die_y1
  set slots [dict get $::pin_patterns $pattern]
  set step [expr {int(ceil(($x - $die_x0) / $::pin_step))}]
  set slot 0
  foreach name $names {
    lassign [lindex $slots $slot] layer offset
    set pin_x [expr {$die_x0 + $step * $::pin_step + $offset}]
    if {$pin_x > $die_x1} {
      utl::error FLW 922 "north edge full at $name"
    }
    place_pin -pin_name $name -layer $layer -location [list $pin_x $die_y1] \
      -pin_size [list [layer_width $layer] $::pin_depth] -force_to_die_boundary
    incr slot
    if {$slot == [llength $slots]} {
      set slot 0
      incr step
    }
  }
  if {$slot > 0} {
    incr step
  }
  return [expr {$die_x0 + $step * $::pin_step}]
}

# place pins north to south on the west or east edge from y, and return the y below them
proc place_side {names edge y} {
  lassign [die_box] die_x0 die_y0 die_x1 die_y1
  set track [expr {int(floor(($y - $die_y0 - $::side_pin_offset) / $::side_pin_pitch))}]
  set pin_x [expr {$edge eq "west" ? $die_x0 : $die_x1}]
  foreach name $names {
    set pin_y [expr {$die_y0 + $::side_pin_offset + $track * $::side_pin_pitch}]
    if {$pin_y < $die_y0} {
      utl::error FLW 923 "$edge edge full at $name"
    }
    place_pin -pin_name $name -layer M4 -location [list $pin_x $pin_y] \
      -pin_size [list $::pin_depth [layer_width M4]] -force_to_die_boundary
    incr track -1
  }
  return [expr {$die_y0 + $::side_pin_offset + $track * $::side_pin_pitch}]
}

# every port must have been placed by the plan
proc check_pins_placed {} {
  set missing {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$port getFirstPinPlacementStatus] in {NONE UNPLACED}} {
      lappend missing [$port getName]
    }
  }
  if {[llength $missing]} {
    utl::error FLW 924 "pins left out of the plan: [lrange $missing 0 9]"
  }
}
