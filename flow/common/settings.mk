export PLATFORM = asap7
export FLOW_COMMON_DIR = $(DESIGN_DIR)/../common
export LEVEL_SDC = $(SDC_FILE)

# The stock reports after each stage take minutes at this size, and the flow's own
# reports (report_stage.tcl) give the figures that are read.
export SKIP_REPORT_METRICS = 1

# synthesis
# The RTL is SystemVerilog, read by slang. Synthesis maps at the slow corner, and the
# adder map is left out because its FAx1 and HAxp5 chains are slow at this period.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(FLOW_COMMON_DIR)/synth_clock_gate.tcl
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE =
export ASAP7_USE_VT = LVT RVT SLVT

# timing corners from the floorplan on
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# The pins are placed by the level's plan in FOOTPRINT_TCL, which also makes the flow
# skip its own pin placer. Flops become scan flops before the floorplan's first repair.
export FOOTPRINT_TCL = $(DESIGN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_COMMON_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 3.0
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_COMMON_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_COMMON_DIR)/scan_stitch.tcl

# clock tree
# The SDC is read again after the tree, when the port budgets can count from the
# registers' mean clock arrival, and timing is repaired only then. The SRAM clock
# pins leave the clock net before the tree and join leaves of the register tree
# after it. Clock wires are estimated as M5, where they are routed.
export LAYER_PARASITICS_FILE = $(FLOW_COMMON_DIR)/parasitics.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_COMMON_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_COMMON_DIR)/post_cts.tcl

# Hold is repaired 10 ps past zero at both corners. Flat timing at the top reads hold
# inside a partition up to 6 ps worse than the partition alone, and the flow's
# parasitics are estimates until the final extraction.
export HOLD_SLACK_MARGIN = 10

# Setup is repaired 25 ps past zero, because the ring partition's routed wires cost it
# 24 ps against the global route's estimate (run L2).
export SETUP_SLACK_MARGIN = 25

# layout
# The fakeregfile and fakeram macros have no layout of their own.
export GDS_ALLOW_EMPTY = fake.*
