export DESIGN_NAME = dre_ring
export VERILOG_FILES = $(sort $(wildcard rtl/ring/*.sv)) $(sort $(wildcard rtl/lib/*.sv))
export SDC_FILE = constraints/dre_ring.sdc

export ADDITIONAL_LEFS = $(foreach macro,$(RING_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(RING_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
RING_MACROS = fakeregfile_64x64 fakeregfile_128x64

include flow/common/settings.mk

# floorplan
# The core height is the bank's. The width, 1044 sites, is set for 50% placed
# utilization, the stage at which the specification holds the target: run L8 placed
# 45.3% of a core of 1152 sites, and 45.3% x 1152 / 1044 is 50.0%.
# The core leaves out one site at the west and east edges, so that the rails end
# inside the die and the supply pins are the M6 straps alone, two rows at the south
# edge, so that the lowest rail keeps its vias, and four rows at the north edge, so
# that the M5 straps stop short of the pins.
export DIE_AREA = 0 0 56.484 194.4
export CORE_AREA = 0.054 0.54 56.430 193.32

# placement
export PLACE_DENSITY = 0.55
export SCAN_CHAIN_PORTS = clk {0 1 2 3 4}
