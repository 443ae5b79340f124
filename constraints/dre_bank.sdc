# times in ps, capacitance in fF
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]

# clk
set period [expr {$mode eq "shift" ? 10000.0 : 1111.0}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan enable by mode
# scan_en is held at 0 in functional mode and at 1 in scan shift. The flow leaves
# it free, so that the shift paths get hold repair next to the functional ones.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# the SRAM views are typical only, so their delays get twice the margin
set sram_cells [get_lib_cells {*/fakeram_32x46 */fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets
# Every port is a flip-flop inside the partition. The top spends the input delay on
# its own flip-flop and the wire to the pin, and the output delay on the wire from
# the pin and the setup of its flip-flop.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_max 780
set input_min 20
set output_max 750
set output_min 0

proc budget_inputs {outside max min patterns} {
  set ports [get_ports $patterns]
  set_input_delay {*}$outside -max $max $ports
  set_input_delay {*}$outside -min $min $ports
}

proc budget_outputs {outside max min patterns} {
  set ports [get_ports $patterns]
  set_output_delay {*}$outside -max $max $ports
  set_output_delay {*}$outside -min $min $ports
}

# reset from the top's reset register
budget_inputs $outside $input_max $input_min rst_n

# snoop and response
budget_inputs $outside $input_max $input_min {snp_valid snp_line[*] snp_id[*]}
budget_outputs $outside $output_max $output_min {rsp_valid rsp_id[*] rsp_hit rsp_pending}

# read request
budget_outputs $outside $output_max $output_min {rdq_valid rdq_line[*] rdq_buffer[*] rdq_reason[*]}
budget_inputs $outside $input_max $input_min rdq_credit

# fill data
budget_inputs $outside $input_max $input_min {fil_valid fil_buffer[*] fil_data[*]}

# line return
budget_outputs $outside $output_max $output_min {lin_valid lin_ring[*] lin_line[*] lin_held lin_data[*]}
budget_inputs $outside $input_max $input_min lin_ack

# fetch requests
budget_inputs $outside $input_max $input_min {ftq_valid ftq_kind[*] ftq_ring[*] ftq_line[*]}
budget_outputs $outside $output_max $output_min ftq_credit

# error injection and counters
budget_inputs $outside $input_max $input_min {cfg_inject_valid cfg_inject_mode[*]}
budget_outputs $outside $output_max $output_min {cfg_ecc_corrected cfg_ecc_uncorrectable}

# scan chains
budget_inputs $outside $input_max $input_min {scan_in[*]}
budget_outputs $outside $output_max $output_min {scan_out[*]}

# scan enable
# scan_en is static in both modes. Its input delay is 0 so that the flow builds its
# fanout tree against the whole period.
budget_inputs $outside 0 0 scan_en
