source $::env(FLOW_COMMON_DIR)/pins.tcl

# The bank is placed four times in one row under the top's strip, and every pin is
# on the north edge. Read data arrives on the west half and lines leave on the east
# half, toward the ring partition for u_bank0 and u_bank1 (u_bank2 and u_bank3 are
# mirrored). The narrow groups sit in the middle, above the tag macros.
set gap 1.152
set x 3.0

# read data into the fill buffers
set x [place_north [concat [bus fil_valid] [bus fil_buffer] [bus fil_data]] $x normal]
set x [expr {$x + $gap}]

# snoop and response
set x [place_north [concat [bus snp_valid] [bus snp_id] [bus snp_line]] $x normal]
set x [place_north [concat [bus rsp_valid] [bus rsp_hit] [bus rsp_pending] [bus rsp_id]] $x normal]
set x [expr {$x + $gap}]

# clock, reset, scan and error injection
set x [place_north [concat [bus scan_en] [bus scan_in] [bus rst_n]] $x normal]
set x [place_north [bus clk] $x normal]
set x [place_north [concat [bus scan_out] [bus cfg_inject_valid] [bus cfg_inject_mode]] $x normal]
set x [place_north [concat [bus cfg_ecc_corrected] [bus cfg_ecc_uncorrectable]] $x normal]
set x [expr {$x + $gap}]

# fetch requests from the ring partition and read requests to the link
set x [place_north [concat [bus ftq_valid] [bus ftq_kind] [bus ftq_ring] [bus ftq_line] [bus ftq_credit]] $x normal]
set x [place_north [concat [bus rdq_valid] [bus rdq_reason] [bus rdq_buffer] [bus rdq_line] [bus rdq_credit]] $x normal]
set x [expr {$x + $gap}]

# lines to the ring partition
set x [place_north [concat [bus lin_valid] [bus lin_held] [bus lin_ring] [bus lin_line] [bus lin_data] [bus lin_ack]] $x normal]

check_pins_placed
