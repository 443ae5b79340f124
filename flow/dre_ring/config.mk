export DESIGN_NAME = dre_ring
export VERILOG_FILES = $(sort $(wildcard rtl/ring/*.sv)) $(sort $(wildcard rtl/lib/*.sv))
export SDC_FILE = constraints/dre_ring.sdc

export ADDITIONAL_LEFS = $(foreach macro,$(RING_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(RING_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
RING_MACROS = fakeregfile_64x64 fakeregfile_128x64

include flow/common/settings.mk

# floorplan
# The core height is the bank's. The width, 1152 sites, is set for 50% utilization
# of the routed partition: run L2 routed 5,989 um2 of cells and macros in 1004 sites
# (57.3%), since the tree and the hold repair add about a seventh to the area that
# scripts/floorplan_size.py counts from synthesis.
# The core leaves out one site at the west and east edges, so that the rails end
# inside the die and the supply pins are the M6 straps alone, two rows at the south
# edge, so that the lowest rail keeps its vias, and four rows at the north edge, so
# that the M5 straps stop short of the pins.
export DIE_AREA = 0 0 62.316 194.4
export CORE_AREA = 0.054 0.54 62.262 193.32

# placement
export PLACE_DENSITY = 0.55
export SCAN_CHAIN_PORTS = clk {0 1 2 3 4}
