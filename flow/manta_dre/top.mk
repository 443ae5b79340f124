TOP_WORK = $(FLOW_WORK)/manta_dre
TOP_RESULTS = $(TOP_WORK)/results/asap7/manta_dre/base
SIGNOFF_CORES = 4
# The top's flow steps run on a thread count of their own, fixed so that a run repeats:
# its detailed route takes about 100 minutes at 12 threads and would take most of a day at
# the partitions' four.
TOP_CORES = 8
manta_dre-% manta_dre_revb-%: FLOW_CORES = $(TOP_CORES)
# The detailed route alone runs at twelve threads, also fixed: at eight, run F6's first
# two iterations took 48 and over 63 minutes, against 24 and 35 at twelve in run F2. It
# peaked at 24.2 GB in run F11, and nothing else runs beside it.
TOP_ROUTE_CORES = 12
FUNCTION_CHECKS = lock,design,bench,coverage,mutants

.PHONY: manta_dre-netlist manta_dre-views manta_dre-synth manta_dre-floorplan manta_dre-place
.PHONY: manta_dre-cts manta_dre-route manta_dre-eco manta_dre-gds manta_dre-signoff
.PHONY: manta_dre-report manta_dre-congestion manta_dre-early manta_dre-early-netlist manta_dre-clean

# synthesis alone, with the partitions as black boxes
manta_dre-netlist:
	$(call orfs,manta_dre) DONT_USE_CELLS="$(DONT_USE_SYNTH)" $(TOP_RESULTS)/1_2_yosys.v

# partition views from their final databases, one corner in each session
manta_dre-views: $(addsuffix -views,$(PARTITIONS))

# Views from the partitions' clock tree (4_cts) or global route (5_1_grt) databases,
# estimates of the routed ones, let the top start before the partitions are routed. A
# run takes them with PARTITION_VIEWS=$(TOP_WORK)/views_$(EARLY_VIEW_SOURCE) and
# TOP_VIEWS=manta_dre-views-early on make's command line.
EARLY_VIEW_SOURCE ?= 4_cts
TOP_VIEWS ?= manta_dre-views

.PHONY: manta_dre-views-early
manta_dre-views-early:
	for partition in $(PARTITIONS); do \
	  for corner in slow typical fast; do \
	    $(call orfs,$$partition) DONT_USE_CELLS="$(DONT_USE_PLACE)" CORNERS=$$corner VIEW_SOURCE=$(EARLY_VIEW_SOURCE) \
	      TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' PARTITION_VIEWS=$(abspath $(TOP_WORK)/views_$(EARLY_VIEW_SOURCE)) \
	      RUN_SCRIPT=flow/common/partition_views.tcl RUN_LOG_NAME_STEM=top_view_$(EARLY_VIEW_SOURCE)_$$corner run || exit 1; \
	  done; \
	done

manta_dre-synth: $(TOP_VIEWS)
	$(call orfs,manta_dre) DONT_USE_CELLS="$(DONT_USE_SYNTH)" synth

manta_dre-floorplan: manta_dre-synth
	$(call orfs,manta_dre) DONT_USE_CELLS="$(DONT_USE_PLACE)" floorplan

# global placement, repair and legalization
manta_dre-place: manta_dre-floorplan
	$(call orfs,manta_dre) DONT_USE_CELLS="$(DONT_USE_PLACE)" place

# clock tree, the partitions' clock trunk and timing repair
manta_dre-cts: manta_dre-place
	$(call orfs,manta_dre) DONT_USE_CELLS="$(DONT_USE_PLACE)" cts
	$(call orfs,manta_dre) DONT_USE_CELLS="$(DONT_USE_PLACE)" REPORT_STAGE=4_cts RUN_SCRIPT=flow/common/report_stage.tcl RUN_LOG_NAME_STEM=4_report run

# global route, judged first with its congestion map, then detailed route and fill
manta_dre-route: manta_dre-cts
	$(call orfs,manta_dre) DONT_USE_CELLS="$(DONT_USE_PLACE)" grt
	$(call orfs,manta_dre) DONT_USE_CELLS="$(DONT_USE_PLACE)" REPORT_STAGE=5_1_grt RUN_SCRIPT=flow/common/report_stage.tcl RUN_LOG_NAME_STEM=5_report run
	$(call orfs,manta_dre) DONT_USE_CELLS="$(DONT_USE_PLACE)" IMAGE_STAGE=5_1_grt RUN_SCRIPT=flow/common/stage_image.tcl RUN_LOG_NAME_STEM=5_image OPENROAD_CMD="openroad -gui -no_init" run
	$(call orfs,manta_dre) NUM_CORES=$(TOP_ROUTE_CORES) DONT_USE_CELLS="$(DONT_USE_PLACE)" route

# the last misses on the routed wires, with the taps balanced again on the extraction
ECO_TOP = CORNERS="slow fast typical" ECO_CLOCK_TCL=flow/manta_dre/eco_clock.tcl \
	TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $(abspath $(TOP_WORK))/views/dre_bank_typical.lib $(abspath $(TOP_WORK))/views/dre_ring_typical.lib'

# The stage runs twice at the top, each round on the extraction of the database that the
# round before routed. A repair times the nets that it touches on placement estimates,
# which fall far short of the top's extraction, so its setup repairs are mostly not
# real (a second round on run F14's final database ended at +5.0 ps on them and routed
# to -73.1 ps), while its hold and slew repairs are. The second round repairs what the
# first round's routed wires left and keeps the first round's balance. The last setup
# misses then go to the flavor swap, which keeps the extraction, and what is left to a
# third round (eco_fix.tcl), which sizes cells on the extraction and adds buffers only
# where no size serves.
RETRY_TOP = $(TOP_RESULTS)/5_eco_retry.odb

# $(1): round, $(2): log suffix, $(3): further variables, $(4): the round's script
# (eco.tcl unless named)
define top_eco_round
	$(call orfs,manta_dre) DONT_USE_CELLS="$(DONT_USE_PLACE)" $(ECO_TOP) ECO_STEP=extract RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_extract$(2) run
	$(call orfs,manta_dre) DONT_USE_CELLS="$(DONT_USE_PLACE)" $(ECO_TOP) ECO_ROUND=$(1) $(3) ECO_REPAIR=$(ECO_REPAIR) RUN_SCRIPT=$(if $(4),$(4),flow/common/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco$(2) run
	for attempt in 2 3; do \
	  test -f $(RETRY_TOP) || exit 0; \
	  $(call orfs,manta_dre) DONT_USE_CELLS="$(DONT_USE_PLACE)" $(ECO_TOP) ECO_ROUND=$(1) ECO_STEP=route ECO_ATTEMPT=$$attempt \
	    RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco$(2)_route$$attempt run || exit 1; \
	done; \
	test ! -f $(RETRY_TOP)
endef

manta_dre-eco: manta_dre-route
	$(call top_eco_round,1,,)
	$(MAKE) --no-print-directory manta_dre-eco-late

# the stage from its second round on, on the first round's routed database
.PHONY: manta_dre-eco-late
manta_dre-eco-late:
	$(call top_eco_round,2,2,ECO_CLOCK_BALANCE=0)
	$(call top_swap,)
	$(MAKE) --no-print-directory manta_dre-eco-fix
	$(MAKE) --no-print-directory manta_dre-eco-swap

# the flavor swap on the extraction, which routes nothing; $(1): log suffix
define top_swap
	$(call orfs,manta_dre) DONT_USE_CELLS="$(DONT_USE_PLACE)" $(ECO_TOP) ECO_STEP=extract RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_extract_swap$(1) run
	$(call orfs,manta_dre) DONT_USE_CELLS="$(DONT_USE_PLACE)" $(ECO_TOP) ECO_REPAIR=$(ECO_REPAIR) RUN_SCRIPT=flow/common/eco_swap.tcl RUN_LOG_NAME_STEM=5_4_eco_swap$(1) run
endef

# A last flavor swap after the third and fourth rounds takes the setup misses that
# their routes left, with no route of its own: the fourth round on run F16's database
# (run F17) cleared the slew misses and the east half line, and its route left the west
# half line 13.7 ps short, on cells of the regular and low flavors.
.PHONY: manta_dre-eco-swap
manta_dre-eco-swap:
	$(call top_swap,2)

# The last round runs three times, each on the one before's routed wires: a resized
# load reroutes its whole net, and the first round on run F15's database made a net of
# 145 loads slower than it had been (run F16); on run F18 the fourth round's route left
# two slew misses, which the fifth buffered. manta_dre-eco-fix runs the three on the
# routed database as it stands, manta_dre-eco-fix-round one of them (ECO_FIX_ROUND). A
# round with nothing to repair leaves the database as it is.
.PHONY: manta_dre-eco-fix manta_dre-eco-fix-round manta_dre-finish
ECO_FIX_ROUND ?= 3
manta_dre-eco-fix:
	$(MAKE) --no-print-directory manta_dre-eco-fix-round ECO_FIX_ROUND=3
	$(MAKE) --no-print-directory manta_dre-eco-fix-round ECO_FIX_ROUND=4
	$(MAKE) --no-print-directory manta_dre-eco-fix-round ECO_FIX_ROUND=5

manta_dre-eco-fix-round:
	$(call top_eco_round,$(ECO_FIX_ROUND),_fix$(ECO_FIX_ROUND),,flow/common/eco_fix.tcl)

# final database, extraction, GDS with the partitions' layouts, summary and picture
manta_dre-gds: manta_dre-eco
	$(MAKE) --no-print-directory manta_dre-finish

# The flow's own targets without their prerequisites, as revision B's: the flow's finish
# remakes every stage whose inputs are older than its files, and in a new checkout of the
# sources that started synthesis again over run F18's routed database (stopped before
# it reached the routed stages).
manta_dre-finish:
	$(call orfs,manta_dre) DONT_USE_CELLS="$(DONT_USE_PLACE)" do-finish
	$(call orfs,manta_dre) DONT_USE_CELLS="$(DONT_USE_PLACE)" do-gds
	$(call orfs,manta_dre) DONT_USE_CELLS="$(DONT_USE_PLACE)" REPORT_STAGE=6_final RUN_SCRIPT=flow/common/report_stage.tcl RUN_LOG_NAME_STEM=6_summary run
	$(call orfs,manta_dre) DONT_USE_CELLS="$(DONT_USE_PLACE)" IMAGE_STAGE=6_final RUN_SCRIPT=flow/common/stage_image.tcl RUN_LOG_NAME_STEM=6_image OPENROAD_CMD="openroad -gui -no_init" run

manta_dre-signoff: manta_dre-gds
	signoff run signoff/manta_dre.toml -j $(SIGNOFF_CORES)

# summary, worst paths, picture and a trial global route of the last placed database
manta_dre-report:
	$(call orfs,manta_dre) DONT_USE_CELLS="$(DONT_USE_PLACE)" RUN_SCRIPT=flow/common/report_placed.tcl RUN_LOG_NAME_STEM=3_report run
	$(call orfs,manta_dre) DONT_USE_CELLS="$(DONT_USE_PLACE)" RUN_SCRIPT=flow/common/placed_image.tcl RUN_LOG_NAME_STEM=3_image OPENROAD_CMD="openroad -gui -no_init" run

# slew at the partitions' input pins on the global route (REPORT_STAGE=6_final for the
# final database)
PARTITION_INPUT_STAGE ?= 5_1_grt
.PHONY: manta_dre-partition-inputs
manta_dre-partition-inputs:
	$(call orfs,manta_dre) DONT_USE_CELLS="$(DONT_USE_PLACE)" REPORT_STAGE=$(PARTITION_INPUT_STAGE) RUN_SCRIPT=flow/manta_dre/partition_inputs.tcl RUN_LOG_NAME_STEM=partition_inputs run

manta_dre-congestion:
	$(call orfs,manta_dre) DONT_USE_CELLS="$(DONT_USE_PLACE)" RUN_SCRIPT=flow/common/report_congestion.tcl RUN_LOG_NAME_STEM=3_congestion run

manta_dre-early: manta_dre-place
	signoff run signoff/manta_dre.toml -j $(SIGNOFF_CORES) --early $(TOP_RESULTS)/3_place.odb --out build/signoff_manta_dre_early

manta_dre-early-netlist: manta_dre-netlist
	signoff run signoff/manta_dre.toml -j $(SIGNOFF_CORES) --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff_manta_dre_early

manta_dre-clean:
	rm -rf $(TOP_WORK)

# function at each level
.PHONY: signoff-function-manta_dre signoff-function-dre_bank signoff-function-dre_ring
signoff-function-manta_dre signoff-function-dre_bank signoff-function-dre_ring: signoff-function-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) --out build/signoff_$*_func

# floorplan and scan targets
.PHONY: check-floorplan-manta_dre check-floorplan-dre_bank check-floorplan-dre_ring check-floorplan-case
check-floorplan-manta_dre: manta_dre-place
	python3 scripts/check_floorplan.py manta_dre --odb $(TOP_RESULTS)/3_place.odb --config flow/manta_dre/config.mk

check-floorplan-dre_bank check-floorplan-dre_ring: check-floorplan-%: %-place
	python3 scripts/check_floorplan.py $* --odb $(FLOW_WORK)/$*/results/asap7/$*/base/3_place.odb --config flow/$*/config.mk

# The committed case misses the targets one by one, and the check must report each
# miss. Its north pins are on their edge, which must still pass.
check-floorplan-case:
	mkdir -p build
	! python3 scripts/check_floorplan.py manta_dre --facts tests/cases/floorplan_bad.json > build/check_floorplan_case.log
	for item in outline partition_row channel/u_bank1-u_bank2 orientation/u_bank2 macro/u_bank1 keepouts/cells supply \
	  pins/north_order pins/east_reserve pins/west_side pins/port_flops layers/setting layers/used \
	  'chains/scan_in[0]' 'chains/scan_in[5]' 'chains/scan_in[18]'; do \
	  grep -qF "FAIL  $$item:" build/check_floorplan_case.log || { echo "the bad case passed $$item"; exit 1; }; \
	done
	grep -qF "pass  pins/north_side:" build/check_floorplan_case.log
	! python3 scripts/check_floorplan.py dre_bank --facts tests/cases/floorplan_bank_bad.json > build/check_floorplan_bank_case.log
	grep -qF "FAIL  utilization:" build/check_floorplan_bank_case.log

# continuous integration
# Three groups run side by side, each step logged under build/ci: the quick checks,
# the function sign-off of each level (bench, coverage and mutants, the longest), and
# the bank's flow through placement with the early sign-off of every level.
CI_QUICK = model-test bench-lint check-floorplan-case signoff-cases four-state four-state-case check-eco-budget-case handoff-cases
CI_FUNCTION = signoff-function-manta_dre signoff-function-dre_bank signoff-function-dre_ring
CI_FLOW = dre_bank-place check-floorplan-dre_bank dre_bank-early dre_ring-early-netlist manta_dre-early-netlist
CI_STEPS = $(CI_QUICK) $(CI_FUNCTION) $(CI_FLOW)

.PHONY: ci ci-group
ci-group:
	@for step in $(GROUP); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1 < /dev/null; then \
	    echo "pass  $$step ($$(( $$(date +%s) - start )) s)" >> build/ci/$(NAME).status; \
	  else \
	    echo "FAIL  $$step ($$(( $$(date +%s) - start )) s)" >> build/ci/$(NAME).status; \
	  fi; \
	done

ci:
	@rm -rf build/ci/*.status; mkdir -p build/ci
	@$(MAKE) --no-print-directory ci-group NAME=quick GROUP="$(CI_QUICK)" & \
	for step in $(CI_FUNCTION); do $(MAKE) --no-print-directory ci-group NAME=$$step GROUP=$$step & done; \
	$(MAKE) --no-print-directory ci-group NAME=flow GROUP="$(CI_FLOW)" & \
	wait
	@cat build/ci/*.status; \
	for step in $(CI_STEPS); do \
	  grep -q "^pass  $$step " build/ci/*.status || { echo "--- $$step"; tail -n 30 build/ci/$$step.log; }; \
	done; \
	passed=$$(cat build/ci/*.status | grep -c '^pass'); \
	failed=$$(( $(words $(CI_STEPS)) - passed )); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: dre_ring-early-netlist
dre_ring-early-netlist:
	$(call orfs,dre_ring) DONT_USE_CELLS="$(DONT_USE_SYNTH)" build/flow/dre_ring/results/asap7/dre_ring/base/1_2_yosys.v
	signoff run signoff/dre_ring.toml -j $(SIGNOFF_CORES) --early build/flow/dre_ring/results/asap7/dre_ring/base/1_2_yosys.v --out build/signoff_dre_ring_early

