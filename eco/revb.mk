REVB_WORK = $(FLOW_WORK)/manta_dre_revb
REVB_RESULTS = $(REVB_WORK)/results/asap7/manta_dre/revb
REVB_BASE ?= $(FLOW_WORK)/manta_dre/results/asap7/manta_dre/base/6_final.odb

# Revision B reads the base's partition views and merges the partitions' layouts, as the
# base does, from the same build folder.
revb_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/manta_dre/config.mk \
	WORK_HOME=$(REVB_WORK) FLOW_VARIANT=revb NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(DONT_USE_PLACE)" \
	LEVEL_SDC=constraints/manta_dre_revb.sdc PARTITION_VIEWS=$(FLOW_WORK)/manta_dre/views \
	ADDITIONAL_GDS="$(foreach partition,dre_bank dre_ring,$(FLOW_WORK)/$(partition)/results/asap7/$(partition)/base/6_final.gds)"

.PHONY: manta_dre_revb-link-budget manta_dre_revb-eco manta_dre_revb-gds manta_dre_revb-views
.PHONY: manta_dre_revb-signoff manta_dre_revb-budget check-eco-budget-case manta_dre_revb-clean

# link ports of a database at the base's and revision B's budgets, setup at SS and hold at FF
BUDGET_ODB ?= $(REVB_BASE)
BUDGET_SPEF ?= $(abspath $(basename $(BUDGET_ODB)).spef)
BUDGET_NAME ?= $(notdir $(basename $(BUDGET_ODB)))
manta_dre_revb-link-budget:
	for sdc in manta_dre manta_dre_revb; do \
	  for corner in slow fast; do \
	    $(revb_orfs) CORNERS=$$corner SIGNOFF_MODE=func LEVEL_SDC=constraints/$$sdc.sdc \
	      BUDGET_ODB=$(abspath $(BUDGET_ODB)) BUDGET_SPEF=$(BUDGET_SPEF) \
	      RUN_SCRIPT=eco/link_budget.tcl RUN_LOG_NAME_STEM=link_budget_$(BUDGET_NAME)_$${sdc}_$$corner run || exit 1; \
	  done; \
	done
	grep -h "FLW-0982" $(REVB_WORK)/logs/asap7/manta_dre/revb/link_budget_$(BUDGET_NAME)_*.log

# The ECO on the base's final database. A session that stops after the edit leaves the
# edited database, and a new session routes it again, after DRT-1231 or when the router
# was stopped from outside (run out of memory in the trial on run F2).
manta_dre_revb-eco:
	test -f $(REVB_BASE)
	-$(revb_orfs) REVB_BASE_ODB=$(abspath $(REVB_BASE)) REVB_BASE_SPEF=$(abspath $(basename $(REVB_BASE)).spef) \
	  RUN_SCRIPT=eco/manta_dre_revb.tcl RUN_LOG_NAME_STEM=5_4_revb run
	for attempt in 2 3; do \
	  test -f $(REVB_RESULTS)/5_eco_retry.odb || break; \
	  $(revb_orfs) ECO_STEP=route ECO_ATTEMPT=$$attempt RUN_SCRIPT=eco/manta_dre_revb.tcl \
	    RUN_LOG_NAME_STEM=5_4_revb_route$$attempt run; \
	done
	test ! -f $(REVB_RESULTS)/5_eco_retry.odb
	test -f $(REVB_RESULTS)/6_1_fill.odb

# final report, netlist, extraction and GDS with the partitions' layouts
manta_dre_revb-gds: manta_dre_revb-eco
	$(revb_orfs) do-6_report
	cp $(REVB_RESULTS)/6_1_fill.sdc $(REVB_RESULTS)/6_final.sdc
	$(revb_orfs) do-gds
	$(revb_orfs) REPORT_STAGE=6_final RUN_SCRIPT=flow/common/report_stage.tcl RUN_LOG_NAME_STEM=6_summary run
	$(MAKE) --no-print-directory manta_dre_revb-views

# GDS, LEF, Liberty and SPEF of each corner, netlist and SDC of each mode, as the
# hand-off writes them for every level
manta_dre_revb-views:
	$(MAKE) --no-print-directory handoff-manta_dre_revb

manta_dre_revb-signoff: manta_dre_revb-gds
	signoff run signoff/manta_dre_revb.toml -j $(SIGNOFF_CORES) -D work=$(FLOW_WORK)

# added and moved instances against the base, at most 3% of the top's own
manta_dre_revb-budget:
	python3 scripts/eco_budget.py --base $(REVB_BASE) --revision $(REVB_RESULTS)/6_final.odb

# The committed case adds and moves more than 3% of the top's cells and of the ring
# partition's, and moves the ring partition, and the check must fail on each. Its banks
# stay, which must still pass.
ECO_BUDGET_CASE_LOG ?= build/eco_budget_case.log
check-eco-budget-case:
	mkdir -p $(dir $(ECO_BUDGET_CASE_LOG))
	! python3 scripts/eco_budget.py --facts tests/cases/eco_budget_bad.json > $(ECO_BUDGET_CASE_LOG)
	for item in top/added_moved ring/added_moved ring/place; do \
	  grep -qF "FAIL  eco_budget/$$item:" $(ECO_BUDGET_CASE_LOG) || { echo "the bad case passed $$item"; exit 1; }; \
	done
	grep -qF "pass  eco_budget/banks/place:" $(ECO_BUDGET_CASE_LOG)

manta_dre_revb-clean:
	rm -rf $(REVB_WORK)
