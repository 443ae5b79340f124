# Port registers: the registers that a data port reaches without another register
# between, the scan ports, the clock and the test controls left out. Returns their
# clock pins, full name to pin.
proc port_register_clock {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other is_register_clock]} {
      return $other
    }
  }
  return ""
}

proc port_register_clocks {} {
  set port_clocks {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {[string match scan_* $name] || $name in {clk scan_en test_mode} || $direction ni {input output}} {
      continue
    }
    if {$direction eq "input"} {
      set ends [get_fanout -from $port -endpoints_only -flat]
    } else {
      set ends [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $ends {
      set clock_pin [port_register_clock $pin]
      if {$clock_pin ne ""} {
        dict set port_clocks [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  return $port_clocks
}
