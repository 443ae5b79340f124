TOP_WORK = build/flow/manta_dre
TOP_RESULTS = $(TOP_WORK)/results/asap7/manta_dre/base
TOP_PARTITION_VIEWS = $(abspath $(TOP_WORK)/views)
VIEW_CORNERS = slow typical fast
SIGNOFF_CORES = 4
FUNCTION_CHECKS = lock,design,bench,mutants

.PHONY: manta_dre-netlist manta_dre-views manta_dre-synth manta_dre-floorplan manta_dre-place
.PHONY: manta_dre-report manta_dre-congestion manta_dre-early manta_dre-early-netlist manta_dre-clean

# synthesis alone, with the partitions as black boxes
manta_dre-netlist:
	$(call orfs,manta_dre) DONT_USE_CELLS="$(DONT_USE_SYNTH)" $(TOP_RESULTS)/1_2_yosys.v

# partition views from their placed databases, one corner in each session
manta_dre-views: $(TOP_PARTITION_VIEWS)/dre_bank.lef $(TOP_PARTITION_VIEWS)/dre_ring.lef

define partition_views
build/flow/$(1)/results/asap7/$(1)/base/3_place.odb:
	$(MAKE) --no-print-directory $(1)-place

$(TOP_PARTITION_VIEWS)/$(1).lef: build/flow/$(1)/results/asap7/$(1)/base/3_place.odb flow/manta_dre/partition_view.tcl
	for corner in $(VIEW_CORNERS); do \
	  $(call orfs,$(1)) DONT_USE_CELLS="$(DONT_USE_PLACE)" CORNERS=$$$$corner \
	    TYPICAL_LIB_FILES='$$$$(TC_NLDM_LIB_FILES) $$$$(ADDITIONAL_LIBS)' PARTITION_VIEWS=$(TOP_PARTITION_VIEWS) \
	    RUN_SCRIPT=flow/manta_dre/partition_view.tcl RUN_LOG_NAME_STEM=view_$$$$corner run || exit 1; \
	done
endef

$(foreach partition,dre_bank dre_ring,$(eval $(call partition_views,$(partition))))

manta_dre-synth: manta_dre-views
	$(call orfs,manta_dre) DONT_USE_CELLS="$(DONT_USE_SYNTH)" synth

manta_dre-floorplan: manta_dre-synth
	$(call orfs,manta_dre) DONT_USE_CELLS="$(DONT_USE_PLACE)" floorplan

# global placement, repair and legalization
manta_dre-place: manta_dre-floorplan
	$(call orfs,manta_dre) DONT_USE_CELLS="$(DONT_USE_PLACE)" place

# summary, worst paths, picture and a trial global route of the last placed database
manta_dre-report:
	$(call orfs,manta_dre) DONT_USE_CELLS="$(DONT_USE_PLACE)" RUN_SCRIPT=flow/common/report_placed.tcl RUN_LOG_NAME_STEM=3_report run
	$(call orfs,manta_dre) DONT_USE_CELLS="$(DONT_USE_PLACE)" RUN_SCRIPT=flow/common/placed_image.tcl RUN_LOG_NAME_STEM=3_image OPENROAD_CMD="openroad -gui -no_init" run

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
	python3 scripts/check_floorplan.py $* --odb build/flow/$*/results/asap7/$*/base/3_place.odb --config flow/$*/config.mk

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

# continuous integration
CI_STEPS ?= model-test bench-lint check-floorplan-case signoff-function-manta_dre signoff-function-dre_bank signoff-function-dre_ring \
	dre_bank-place check-floorplan-dre_bank dre_bank-early dre_ring-early-netlist manta_dre-early-netlist

.PHONY: ci dre_ring-early-netlist
dre_ring-early-netlist:
	$(call orfs,dre_ring) DONT_USE_CELLS="$(DONT_USE_SYNTH)" build/flow/dre_ring/results/asap7/dre_ring/base/1_2_yosys.v
	signoff run signoff/dre_ring.toml -j $(SIGNOFF_CORES) --early build/flow/dre_ring/results/asap7/dre_ring/base/1_2_yosys.v --out build/signoff_dre_ring_early

ci:
	@mkdir -p build/ci; passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1 < /dev/null; then \
	    passed=$$((passed + 1)); echo "pass  $$step ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$step ($$(( $$(date +%s) - start )) s)"; tail -n 30 build/ci/$$step.log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
