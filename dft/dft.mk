DFT_WORK = build/dft
DFT_NETLISTS = $(DFT_WORK)/netlist
DFT_LEVELS = dre_bank dre_ring manta_dre
DFT_OPENROAD = timeout 1800 openroad -no_init -no_splash -threads 1 -exit
DFT_CELLS = $(DFT_WORK)/cells/asap7_cells.v
DFT_MACRO_MODELS = $(sort $(wildcard macros/models/*.sv))
SCAN_FLUSH_TIMEOUT = 3600

# The flush reads the newest of a level's placed and final databases, unless
# SCAN_FLUSH_DB_<level> names another. A missing database stops the run and is never
# rebuilt from here, because the flow's own rule for it would start a placement.
dft_results = build/flow/$(1)/results/asap7/$(1)/base
dft_candidates = $(wildcard $(call dft_results,$(1))/6_final.odb $(call dft_results,$(1))/3_place.odb)
dft_newest = $(if $(call dft_candidates,$(1)),$(firstword $(shell ls -t $(call dft_candidates,$(1)))),$(call dft_results,$(1))/3_place.odb)
dft_report = $(patsubst build/flow/$(1)/results/%,build/flow/$(1)/reports/%,$(dir $(SCAN_FLUSH_DB_$(1))))scan_chains.txt
SCAN_FLUSH_DB_dre_bank ?= $(call dft_newest,dre_bank)
SCAN_FLUSH_DB_dre_ring ?= $(call dft_newest,dre_ring)
SCAN_FLUSH_DB_manta_dre ?= $(call dft_newest,manta_dre)
SCAN_FLUSH_REPORT_dre_bank ?= $(call dft_report,dre_bank)
SCAN_FLUSH_REPORT_dre_ring ?= $(call dft_report,dre_ring)
SCAN_FLUSH_REPORT_manta_dre ?= $(call dft_report,manta_dre)

.PHONY: scan-flush scan-flush-cases four-state four-state-netlist four-state-synth four-state-case dft-cases dft-clean
.PHONY: $(addprefix scan-flush-,$(DFT_LEVELS))

$(DFT_CELLS): dft/scan_flush.py
	mkdir -p $(dir $@)
	python3 dft/scan_flush.py library $@

# netlist, chains and ports of each level from its database
define dft_netlist
$(DFT_NETLISTS)/$(1)_chains.txt: $(wildcard $(SCAN_FLUSH_DB_$(1))) dft/scan_chains.tcl dft/signal_netlist.tcl $(2)
	@test -f "$(SCAN_FLUSH_DB_$(1))" || { echo "scan flush: database $(SCAN_FLUSH_DB_$(1)) not found"; exit 1; }
	mkdir -p $(DFT_NETLISTS)
	DFT_LEVEL=$(1) DFT_DB=$(SCAN_FLUSH_DB_$(1)) DFT_OUT=$(DFT_NETLISTS) DFT_PARTITION_CHAINS="$(2)" \
	  $(DFT_OPENROAD) dft/scan_chains.tcl > $(DFT_NETLISTS)/$(1).log 2>&1 || { tail -20 $(DFT_NETLISTS)/$(1).log; rm -f $$@; exit 1; }
endef

$(eval $(call dft_netlist,dre_bank,))
$(eval $(call dft_netlist,dre_ring,))
$(eval $(call dft_netlist,manta_dre,$(DFT_NETLISTS)/dre_bank_chains.txt $(DFT_NETLISTS)/dre_ring_chains.txt))

# flush of each level, the top with the partitions' own netlists
dft_flush_netlists = $(DFT_NETLISTS)/$(1).v $(if $(filter manta_dre,$(1)),$(DFT_NETLISTS)/dre_bank.v $(DFT_NETLISTS)/dre_ring.v)

define dft_flush
scan-flush-$(1): $(DFT_NETLISTS)/$(1)_chains.txt $(if $(filter manta_dre,$(1)),$(DFT_NETLISTS)/dre_bank_chains.txt $(DFT_NETLISTS)/dre_ring_chains.txt) $(DFT_CELLS)
	python3 dft/scan_flush.py order --level $(1) --order $(DFT_NETLISTS)/$(1)_order.txt --stitch-report $(SCAN_FLUSH_REPORT_$(1))
	python3 dft/scan_flush.py run --level $(1) --work $(DFT_WORK)/$(1) --timeout $(SCAN_FLUSH_TIMEOUT) \
	  --chains $(DFT_NETLISTS)/$(1)_chains.txt --ports $(DFT_NETLISTS)/$(1)_ports.txt \
	  --netlist $(call dft_flush_netlists,$(1)) --models $(DFT_CELLS) $(DFT_MACRO_MODELS) \
	  > $(DFT_WORK)/$(1)_flush.log; status=$$$$?; cat $(DFT_WORK)/$(1)_flush.log; exit $$$$status
endef

$(foreach level,$(DFT_LEVELS),$(eval $(call dft_flush,$(level))))

scan-flush: $(addprefix scan-flush-,$(DFT_LEVELS))

# Each fault in the case file must fail the bank's flush with the line given there.
# Two stages swapped in a copy of the stitching report must fail the order check, and
# a database that does not exist must fail the netlist step.
scan-flush-cases: $(DFT_NETLISTS)/dre_bank_chains.txt $(DFT_CELLS)
	@mkdir -p $(DFT_WORK)/cases
	@grep -v '^#' tests/cases/scan_flush_faults.txt | while IFS='|' read -r name fault expected; do \
	  DFT_DB=$(SCAN_FLUSH_DB_dre_bank) DFT_ORDER=$(DFT_NETLISTS)/dre_bank_order.txt DFT_FAULT="$$fault" \
	    DFT_NETLIST=$(DFT_WORK)/cases/$$name.v $(DFT_OPENROAD) dft/scan_fault.tcl > $(DFT_WORK)/cases/$$name.log 2>&1 \
	    || { echo "$$name: the faulty netlist was not written"; exit 1; }; \
	  if python3 dft/scan_flush.py run --level dre_bank --work $(DFT_WORK)/cases/$$name --timeout $(SCAN_FLUSH_TIMEOUT) \
	      --chains $(DFT_NETLISTS)/dre_bank_chains.txt --ports $(DFT_NETLISTS)/dre_bank_ports.txt \
	      --netlist $(DFT_WORK)/cases/$$name.v --models $(DFT_CELLS) $(DFT_MACRO_MODELS) > $(DFT_WORK)/cases/$$name.flush.log; then \
	    echo "$$name: the flush passed a faulty chain"; exit 1; \
	  fi; \
	  grep -qF "FAIL  $$expected" $(DFT_WORK)/cases/$$name.flush.log || { echo "$$name: expected line missing"; cat $(DFT_WORK)/cases/$$name.flush.log; exit 1; }; \
	  echo "$$name: flush fails as it must"; grep '^FAIL' $(DFT_WORK)/cases/$$name.flush.log; \
	done
	@sed '3{h;d};4{G}' $(SCAN_FLUSH_REPORT_dre_bank) > $(DFT_WORK)/cases/scan_order_swapped.txt
	@if python3 dft/scan_flush.py order --level dre_bank --order $(DFT_NETLISTS)/dre_bank_order.txt \
	    --stitch-report $(DFT_WORK)/cases/scan_order_swapped.txt > $(DFT_WORK)/cases/scan_order_swapped.log; then \
	  echo "scan_order_swapped: the order check passed two swapped stages"; exit 1; \
	fi
	@grep -qF "FAIL  chain $$(sed -n 's/^chain \([0-9]*\) .*/\1/p;q' $(SCAN_FLUSH_REPORT_dre_bank)) differs from the stitching report at stage 1 " \
	  $(DFT_WORK)/cases/scan_order_swapped.log || { cat $(DFT_WORK)/cases/scan_order_swapped.log; exit 1; }
	@echo "scan_order_swapped: order check fails as it must"; cat $(DFT_WORK)/cases/scan_order_swapped.log
	@if $(MAKE) --no-print-directory -B $(DFT_NETLISTS)/missing/dre_bank_chains.txt DFT_NETLISTS=$(DFT_NETLISTS)/missing \
	    SCAN_FLUSH_DB_dre_bank=$(DFT_WORK)/cases/missing.odb > $(DFT_WORK)/cases/missing.log 2>&1; then \
	  echo "missing database: the netlist step passed"; exit 1; \
	fi
	@echo "missing database: fails as it must"

# four-state run of the RTL with every flop and SRAM unknown at the start
DFT_FOUR_STATE = $(DFT_WORK)/four_state
DFT_RTL = $(sort $(wildcard rtl/lib/*.sv rtl/bank/*.sv rtl/ring/*.sv rtl/top/*.sv))
DFT_ICARUS = timeout 600 iverilog -g2012 -s four_state_tb

define dft_four_state_run
	@mkdir -p $(DFT_FOUR_STATE)
	@echo "four-state: $(1)"
	@$(DFT_ICARUS) -o $(DFT_FOUR_STATE)/$(1).vvp dft/four_state_tb.sv $(2) > $(DFT_FOUR_STATE)/$(1).compile.log 2>&1 \
	  || { grep -i error $(DFT_FOUR_STATE)/$(1).compile.log | head -20; echo "four-state: $(1) did not compile"; exit 1; }
	@(cd $(DFT_FOUR_STATE) && timeout 1800 vvp -n $(1).vvp > $(1).log 2>&1); tail -n 25 $(DFT_FOUR_STATE)/$(1).log
endef

four-state: dft/four_state_tb.sv dft/icarus_rtl.py $(DFT_RTL) $(DFT_MACRO_MODELS)
	rm -rf $(DFT_FOUR_STATE)/rtl
	python3 dft/icarus_rtl.py $(DFT_FOUR_STATE)/rtl $(DFT_RTL)
	$(call dft_four_state_run,rtl,$(addprefix $(DFT_FOUR_STATE)/rtl/,$(notdir $(DFT_RTL))) $(DFT_MACRO_MODELS))
	@grep -qx "FOUR STATE PASS" $(DFT_FOUR_STATE)/rtl.log

# the same bench on the netlists that the flush writes, scan_en held low
four-state-netlist: $(DFT_NETLISTS)/manta_dre_chains.txt $(DFT_CELLS)
	$(call dft_four_state_run,netlist,$(call dft_flush_netlists,manta_dre) $(DFT_CELLS) $(DFT_MACRO_MODELS))
	@grep -qx "FOUR STATE PASS" $(DFT_FOUR_STATE)/netlist.log

# and on the synthesized netlists, before scan and repair
DFT_SYNTH_NETLISTS = $(foreach level,manta_dre dre_bank dre_ring,$(call dft_results,$(level))/1_2_yosys.v)

four-state-synth: $(DFT_CELLS)
	@for netlist in $(DFT_SYNTH_NETLISTS); do test -f $$netlist || { echo "four-state: $$netlist not found"; exit 1; }; done
	$(call dft_four_state_run,synth,$(DFT_SYNTH_NETLISTS) $(DFT_CELLS) $(DFT_MACRO_MODELS))
	@grep -qx "FOUR STATE PASS" $(DFT_FOUR_STATE)/synth.log

# a design whose descriptor valid has no reset must fail
four-state-case: dft/four_state_tb.sv tests/cases/four_state_unreset_valid.sv
	$(call dft_four_state_run,case,tests/cases/four_state_unreset_valid.sv)
	@grep -qx "FOUR STATE FAIL" $(DFT_FOUR_STATE)/case.log || { echo "four-state: the unreset case passed"; exit 1; }
	@grep -q "unknown dsc_valid" $(DFT_FOUR_STATE)/case.log || { echo "four-state: dsc_valid was not reported"; exit 1; }
	@echo "four_state_unreset_valid: fails as it must"

dft-cases: scan-flush-cases four-state-case

dft-clean:
	rm -rf $(DFT_WORK)
