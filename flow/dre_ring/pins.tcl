source $::env(FLOW_COMMON_DIR)/pins.tcl

# The ring partition stands between u_bank1 and u_bank2. Lines come down from the
# top's line-return register straight above it, so the line group takes most of the
# north edge. Register access and fetch requests leave on the upper west edge,
# descriptors on the upper east edge toward the descriptor port.
lassign [die_box] die_x0 die_y0 die_x1 die_y1

# lines from the banks
set x [place_north [concat [bus lin_valid] [bus lin_held] [bus lin_ring] [bus lin_line] [bus lin_data]] 3.0 normal]

# clock, reset and scan
set x [place_north [concat [bus scan_en] [bus scan_in] [bus rst_n] [bus clk] [bus scan_out]] [expr {$x + 0.576}] normal]

# register access and fetch requests
set y [place_side [concat [bus cfg_valid] [bus cfg_write] [bus cfg_addr] [bus cfg_wdata]] west [expr {$die_y1 - 1.5}]]
set y [place_side [concat [bus cfg_done] [bus cfg_error] [bus cfg_rdata] [bus cfg_window] [bus cfg_interval]] west [expr {$y - 0.5}]]
set y [place_side [concat [bus ftq_valid] [bus ftq_kind] [bus ftq_ring] [bus ftq_line] [bus ftq_credit]] west [expr {$y - 0.5}]]

# descriptors
set y [place_side [concat [bus dsc_valid] [bus dsc_ring] [bus dsc_data] [bus dsc_credit]] east [expr {$die_y1 - 1.5}]]

check_pins_placed
