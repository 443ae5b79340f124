# Macros go on the site grid horizontally and on multiples of 2.16 um vertically,
# the common multiple of the 0.27 um rows and the 0.048 um M4 tracks, so that their
# M4 pins stay on the tracks. The grid counts from the die origin, where the tracks
# start, not from the core.
set ::macro_step_y 2.16
set ::macro_step_x 0.054

proc core_box {} {
  set box [[ord::get_db_block] getCoreArea]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# instances of a macro, in the order of their names
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {![llength $found]} {
    utl::error FLW 931 "no instance of $master_name"
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# place on the grid at or below and left of x y, but inside the core
proc put_macro {inst x y orientation} {
  lassign [core_box] core_x0 core_y0
  set x [expr {floor($x / $::macro_step_x + 1e-6) * $::macro_step_x}]
  set y [expr {floor($y / $::macro_step_y + 1e-6) * $::macro_step_y}]
  if {$x < $core_x0 - 1e-6} {
    set x [expr {$x + $::macro_step_x}]
  }
  if {$y < $core_y0 - 1e-6} {
    set y [expr {$y + $::macro_step_y}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  return [list $x $y]
}
