export DESIGN_NAME = dre_bank
export VERILOG_FILES = $(sort $(wildcard rtl/bank/*.sv)) $(sort $(wildcard rtl/lib/*.sv))
export SDC_FILE = constraints/dre_bank.sdc

export ADDITIONAL_LEFS = $(foreach macro,$(BANK_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(BANK_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
BANK_MACROS = fakeram_32x46 fakeram7_64x256 fakeram7_128x64

include flow/common/settings.mk

# floorplan
# The die is 2037 sites wide and 728 rows high. The width is the bank's slot in the
# top's partition row, and the height is set for 52% placed utilization.
# The core leaves out one site at the west and east edges, so that the rails end
# inside the die and the supply pins are the M6 straps alone, two rows at the south
# edge, so that the lowest rail keeps its vias, and four rows at the north edge, so
# that the M5 straps stop short of the pins.
export DIE_AREA = 0 0 109.998 196.56
export CORE_AREA = 0.054 0.54 109.944 195.48

# The tag macros are 6 um wide, so straps at the common 2.7 um pitch gave each only
# two or three M5 straps, and run L3 dropped 2.11% there.
export MACRO_STRAP_PITCH = 1.08

# placement
export PLACE_DENSITY = 0.55

# The paths from the output registers to their pins are sized after global placement.
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/output_paths.tcl
# Each output's last buffer is then moved to its pin, so that no output drives the
# top's wire from behind a long line of the bank's own (trial L10: 0 of 630 outputs
# driven from over 20 um, against 162 in run L7, with the global route's timing
# unchanged).
export OUTPUT_BUFFERS_AT_PINS ?= 1

# clock tree
# The two halves of the line output register sit behind clock gates of their own, and
# on the tree of run L7 the lower half was clocked 23 ps before the upper one at SS. The
# gated port registers are padded to the latest group after the tree (port_balance.tcl).
export PORT_BALANCE = 1

# Slew is repaired 10% inside its limit, because run L3's extraction read 5 pins up to
# 0.331 ns after a repair that had met 0.32 ns on the route's estimate.
export SLEW_MARGIN = 10
export SCAN_CHAIN_PORTS = clk {0 1 2 3 4 5}
