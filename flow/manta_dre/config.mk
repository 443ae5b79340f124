export DESIGN_NAME = manta_dre
export VERILOG_FILES = $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/lib/*.sv)) \
	$(sort $(wildcard rtl/bank/*.sv)) $(sort $(wildcard rtl/ring/*.sv))
export SDC_FILE = constraints/manta_dre.sdc

include flow/common/settings.mk

# partitions
# Both are hardened, so synthesis keeps them as black boxes from their RTL. The SRAM
# views are read only so that the front end knows the macros inside that RTL. The
# partitions' abstracts and timing views, written from their placed databases one corner
# in each session, join from the floorplan on. They stay out of synthesis, where their
# Liberty cells would clash with the black boxes' parameters.
export SYNTH_BLACKBOXES = dre_bank dre_ring
export SYNTH_CANONICALIZE_TCL = $(DESIGN_DIR)/synth_canonicalize.tcl
PARTITION_VIEWS = $(WORK_HOME)/views
export ADDITIONAL_LIBS = $(foreach macro,fakeram_32x46 fakeram7_64x256 fakeram7_128x64 fakeregfile_64x64 fakeregfile_128x64,\
	$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(wildcard $(PARTITION_VIEWS)/dre_bank.lef $(PARTITION_VIEWS)/dre_ring.lef)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) \
	$(wildcard $(PARTITION_VIEWS)/dre_bank_slow.lib $(PARTITION_VIEWS)/dre_ring_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) \
	$(wildcard $(PARTITION_VIEWS)/dre_bank_fast.lib $(PARTITION_VIEWS)/dre_ring_fast.lib)

# floorplan
# The width holds the partition row (4 x 109.998 + 56.484 um), four channels of 8.3 to
# 8.4 um, the west margin of 10.4 um and 6.9 um east of the last bank: 547.182 um is
# 10133 sites. It was set for a ring partition of 62.316 um, which has since been
# narrowed for its placed utilization; the die was kept, so that the north pins and the
# spare room east of them stay where they are. The height holds the banks (196.56 um) and the strip of 68.04 um
# above them: 267.84 um is 992 rows. The core leaves out eight rows at the south
# edge, so that the lowest rail keeps its vias and the partitions stand on the 2.16 um
# grid of the core, and four at the north edge, so that the M5 straps stop short of the
# north pins. pins.tcl runs the Python floorplan and places the pins, macros.tcl places
# the partitions from the same plan.
export DIE_AREA = 0 0 547.182 267.84
export CORE_AREA = 0 2.16 547.182 266.76
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export MAX_ROUTING_LAYER = M7

# Clock nets are routed on M5 to M7. With M4 allowed, the global router laid the
# partitions' trunk partly on M2 to M4 through the crowded strip, and its stages took
# 68 to 119 ps against 35 to 45 estimated (run F1).
export MIN_CLK_ROUTING_LAYER = M5

# The row halo is half a channel or more, so that the channels between partitions (8.36
# to 8.37 um) and the east margin keep no rows. Rows that narrow would get endcaps but no
# room for logic, and logic there would crowd the mouths of the north channels.
export MACRO_ROWS_HALO_X = 4.32

# placement
# The top's own cells fill only a small part of the strip, which is sized for its wires.
# A low density spreads the crossbar logic along the buses instead of packing it at the
# ring partition.
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/port_flops.tcl
export PLACE_DENSITY = 0.35

# The top stitches only its own chains. Bits 6 to 34 of scan_in and scan_out run
# through the partitions' chains in the netlist already.
export SCAN_CHAIN_PORTS = clk {0 1 2 3 4} apb_pclk {5}

# The strip's wire demand is set by the buses that cross it, which inflating its few
# cells cannot move, so routability-driven placement only loops. The strip is judged at
# global route instead.
export GPL_ROUTABILITY_DRIVEN = 0

# clock tree
# pre_cts.tcl builds the spine to a tap above each partition's clock pin and names the
# nets that the tree builder may buffer. post_cts.tcl balances the taps' elements.
export PRE_CTS_TCL = $(DESIGN_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/post_cts.tcl
export SKIP_REPORT_METRICS = 1

# global route
# The partitions' clocks are balanced again on the route's parasitics ahead of the
# repairs, which global_route.tcl then runs itself.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/global_route.tcl

# The router stops after 16 iterations. In run F2 it held 7 violations from the fifth
# on, and the stock limit of 64 would spend hours on them. What is left goes to the ECO
# stage's router.
export DETAILED_ROUTE_END_ITERATION = 16

# layout
# The partitions' own layouts are merged into the GDS. A trial top in another FLOW_WORK
# finds them there too, so links to the partitions' folders go beside it.
export ADDITIONAL_GDS = $(foreach partition,dre_bank dre_ring,$(WORK_HOME)/../$(partition)/results/asap7/$(partition)/base/6_final.gds)
