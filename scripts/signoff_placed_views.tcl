suppress_message STA 1212
foreach library $::env(PLACED_LIBS) {
  read_liberty $library
}
read_db $::env(PLACED_ODB)

# the folders of a whole sign-off run, so that the flat timing reads either
file mkdir $::env(PLACED_OUT)/layout $::env(PLACED_OUT)/parasitics

# fill, decap and tap cells have no signal pin and stay out of the netlist
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(PLACED_OUT)/layout/final.v

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(PLACED_OUT)/parasitics/placed.spef
