current_design manta_dre

# The flow runs with scan_en and test_mode free, so that shift paths get hold repair.
# Sign-off names the mode and holds both pins by case analysis.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# clk
if {$mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1111
}
create_clock -name clk -period $clk_period [get_ports clk]

# apb_pclk
set apb_period 10000
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test pins
if {$mode eq "func"} {
  # functional mode: scan muxes select D, clock gates follow their enables, resets go through the synchronizers
  set_case_analysis 0 [get_ports scan_en]
  # functional mode: reset synchronizers are in the reset paths
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # scan shift: scan muxes select SI and every clock gate passes the clock
  set_case_analysis 1 [get_ports scan_en]
  # scan shift: resets are controlled from the pins, past the synchronizers
  set_case_analysis 1 [get_ports test_mode]
} else {
  # The flow leaves both pins free, so that shift paths get hold repair, and would time
  # them against the 1.111 ns period, into the far banks and into the apb_pclk domain
  # as a clk crossing. Both are constant in the functional mode and timed at 10 ns in
  # shift, as sign-off holds them, so only their hold paths stay here.
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# drivers and loads
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they get 10% instead of 5%. At this level the SRAMs sit
# inside the partitions' timing views and may have no library loaded.
set typical_only [get_lib_cells -quiet {*/fakeram7_64x256 */fakeram7_128x64 */fakeram_32x46 */fakeregfile_64x64 */fakeregfile_128x64}]
if {[llength $typical_only]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
}

source /opt/signoff/sdc.tcl

# link ports
set outside [at_mean_arrival clk]
set link_inputs [get_ports {lnk_snp_req_valid lnk_snp_req_data[*] lnk_snp_rsp_ready lnk_rd_req_ready lnk_rd_dat_valid lnk_rd_dat_tag[*] lnk_rd_dat_data[*]}]
set link_outputs [get_ports {lnk_snp_req_ready lnk_snp_rsp_valid lnk_snp_rsp_data[*] lnk_rd_req_valid lnk_rd_req_data[*] lnk_rd_dat_ready}]
set_input_delay {*}$outside -max 500 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 500 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# descriptor port
set descriptor_inputs [get_ports dsc_credit]
set descriptor_outputs [get_ports {dsc_valid dsc_ring[*] dsc_data[*]}]
set_input_delay {*}$outside -max 555 $descriptor_inputs
set_input_delay {*}$outside -min 0 $descriptor_inputs
set_output_delay {*}$outside -max 555 $descriptor_outputs
set_output_delay {*}$outside -min 0 $descriptor_outputs

# scan chains of the clk domain
# The tester drives and samples the scan pins only in shift, with 40% of the period
# outside. In the other modes the pins carry functional data that nothing samples, so
# they keep a nominal 10% there.
if {$mode eq "shift"} {
  set scan_share 0.4
} else {
  set scan_share 0.1
}
# every chain but scan_in[5] and scan_out[5], the apb_pclk chain
set scan_budget [expr {$scan_share * $clk_period}]
set clk_scan_inputs {}
foreach port [get_ports {scan_in[*]}] {
  if {[get_full_name $port] ne {scan_in[5]}} {
    lappend clk_scan_inputs $port
  }
}
set clk_scan_outputs {}
foreach port [get_ports {scan_out[*]}] {
  if {[get_full_name $port] ne {scan_out[5]}} {
    lappend clk_scan_outputs $port
  }
}
set_input_delay {*}$outside -max $scan_budget $clk_scan_inputs
set_input_delay {*}$outside -min 0 $clk_scan_inputs
set_output_delay {*}$outside -max $scan_budget $clk_scan_outputs
set_output_delay {*}$outside -min 0 $clk_scan_outputs

# scan enable and test mode
# Both are static in each mode. Their input delay is 0 so that the flow builds the
# fanout trees against the whole period.
set_input_delay {*}$outside 0 [get_ports {scan_en test_mode}]

# APB port
set outside [at_mean_arrival apb_pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$outside -max 5000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 5000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# scan chain of the apb_pclk domain
set_input_delay {*}$outside -max [expr {$scan_share * $apb_period}] [get_ports {scan_in[5]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$outside -max [expr {$scan_share * $apb_period}] [get_ports {scan_out[5]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[5]}]

# resets
# rst_n and apb_presetn are asynchronous and enter through dre_sync in their own domain (in shift
# they bypass it to the reset logic), and rst_n also clears the link and descriptor port valid
# and ready flops directly. The input delay of 0 only starts their paths. The bound keeps each
# within one period of its clock, and the hold check is dropped because the pin can change at
# any time.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# same as rst_n, in the apb_pclk domain
set_input_delay 0 -clock apb_pclk [get_ports apb_presetn]
set_max_delay $apb_period -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]

# clock-domain crossing
# Register accesses cross as a toggle through dre_sync with held data that the synchronized toggle
# qualifies, and each reset crosses through dre_sync. Every such path is bounded to one clk period
# so that the held data settles before the toggle is seen, and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
# the acknowledge toggle, read data and the clk reset copy, bounded in the same way
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
