# Every RTL clock gate becomes one integrated clock gate cell, so that no latch
# reaches the netlist and the tree builder sees a clock gate it knows. slang names
# each instance's module apart (dre_clock_gate$dre_bank.u_cg), hence the pattern.
set rtl_gates [tee -q -s result.string select -list-mod dre_clock_gate*]
read_verilog $::env(FLOW_COMMON_DIR)/clock_gate_map.v
foreach module $rtl_gates {
  chtype -map $module dre_clock_gate_cell
}
hierarchy -check -top $::env(DESIGN_NAME)
select -assert-none t:dre_clock_gate t:dre_clock_gate$*
