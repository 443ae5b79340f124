HANDOFF_DIR ?= build/handoff
HANDOFF_LOGS ?= $(HANDOFF_DIR)/logs
HANDOFF_CORES ?= 2
HANDOFF_CORNERS = slow typical fast
HANDOFF_LEVELS = dre_bank dre_ring manta_dre manta_dre_revb

# revision B's final database and sign-off configuration, as eco/revb.mk names them
REVB_WORK ?= $(FLOW_WORK)/manta_dre_revb
REVB_RESULTS ?= $(REVB_WORK)/results/asap7/manta_dre/revb
REVB_SIGNOFF ?= signoff/manta_dre_revb.toml

# levels
handoff_design_dre_bank = dre_bank
handoff_config_dre_bank = flow/dre_bank/config.mk
handoff_work_dre_bank = $(FLOW_WORK)/dre_bank
handoff_results_dre_bank = $(FLOW_WORK)/dre_bank/results/asap7/dre_bank/base
handoff_signoff_dre_bank = signoff/dre_bank.toml

handoff_design_dre_ring = dre_ring
handoff_config_dre_ring = flow/dre_ring/config.mk
handoff_work_dre_ring = $(FLOW_WORK)/dre_ring
handoff_results_dre_ring = $(FLOW_WORK)/dre_ring/results/asap7/dre_ring/base
handoff_signoff_dre_ring = signoff/dre_ring.toml

handoff_design_manta_dre = manta_dre
handoff_config_manta_dre = flow/manta_dre/config.mk
handoff_work_manta_dre = $(FLOW_WORK)/manta_dre
handoff_results_manta_dre = $(FLOW_WORK)/manta_dre/results/asap7/manta_dre/base
handoff_signoff_manta_dre = signoff/manta_dre.toml

handoff_design_manta_dre_revb = manta_dre
handoff_config_manta_dre_revb = flow/manta_dre/config.mk
handoff_work_manta_dre_revb = $(REVB_WORK)
handoff_results_manta_dre_revb = $(REVB_RESULTS)
handoff_signoff_manta_dre_revb = $(REVB_SIGNOFF)

# The top's sessions read the partitions' views from PARTITION_VIEW_DIR, where the
# partitions' -views targets write them. The flow's lists of them skip a missing file,
# so each is named here and checked before the first session.
handoff_partition_views = $(foreach partition,$(PARTITIONS),$(PARTITION_VIEW_DIR)/$(partition).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(PARTITION_VIEW_DIR)/$(partition)_$(corner).lib))
handoff_top_options = PARTITION_VIEWS=$(abspath $(PARTITION_VIEW_DIR)) \
	TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $(foreach partition,$(PARTITIONS),$(abspath $(PARTITION_VIEW_DIR))/$(partition)_typical.lib)'
handoff_options_dre_bank = TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'
handoff_options_dre_ring = TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'
handoff_options_manta_dre = $(handoff_top_options)
handoff_options_manta_dre_revb = $(handoff_top_options)
handoff_extra_inputs_manta_dre = $(handoff_partition_views)
handoff_extra_inputs_manta_dre_revb = $(handoff_partition_views)

handoff_stem = $(handoff_results_$(1))/6_final
handoff_inputs = $(addprefix $(call handoff_stem,$(1)),.odb .gds .v .spef) $(handoff_signoff_$(1)) $(handoff_extra_inputs_$(1))

# Sessions log into the hand-off's own folder, so that nothing is written beside the
# level's build.
handoff_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(handoff_config_$(1)) WORK_HOME=$(handoff_work_$(1)) FLOW_VARIANT=$(notdir $(handoff_results_$(1))) \
	NUM_CORES=$(HANDOFF_CORES) DONT_USE_CELLS="$(DONT_USE_PLACE)" VIEW_SOURCE=6_final \
	LOG_DIR=$(abspath $(HANDOFF_LOGS)/$(1)) OBJECTS_DIR=$(abspath $(HANDOFF_LOGS)/$(1)) \
	REPORTS_DIR=$(abspath $(HANDOFF_LOGS)/$(1)) HANDOFF_LEVEL_DIR=$(abspath $(HANDOFF_DIR)/$(1)) \
	$(handoff_options_$(1)) RUN_SCRIPT=flow/common/handoff_views.tcl

handoff_outputs = $(addprefix $(handoff_design_$(1)),.gds .lef .v) \
	$(foreach corner,$(HANDOFF_CORNERS),$(handoff_design_$(1))_$(corner).lib $(handoff_design_$(1))_$(corner).spef)

# GDS, abstract, Liberty and SPEF of each corner, netlist and the SDC of each mode
# The inputs are checked first and never rebuilt from here, because the flow's rules
# for them would start a whole build. The SPEF and netlist must not be older than the
# database, which would mean a final stage that did not finish.
define handoff_level
.PHONY: handoff-$(1)
handoff-$(1):
	@for input in $(call handoff_inputs,$(1)); do \
	  test -f $$$$input || { echo "handoff-$(1): $$$$input not found"; exit 1; }; \
	done
	@for input in $(addprefix $(call handoff_stem,$(1)),.spef .v); do \
	  test ! $$$$input -ot $(call handoff_stem,$(1)).odb || { echo "handoff-$(1): $$$$input is older than the database"; exit 1; }; \
	done
	python3 flow/common/handoff_modes.py $(handoff_signoff_$(1)) names > /dev/null
	rm -rf $(HANDOFF_DIR)/$(1) $(HANDOFF_LOGS)/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_LOGS)/$(1)

	cp $(call handoff_stem,$(1)).gds $(HANDOFF_DIR)/$(1)/$(handoff_design_$(1)).gds
	cp $(call handoff_stem,$(1)).v $(HANDOFF_DIR)/$(1)/$(handoff_design_$(1)).v

# The kit has one set of RC rules, so every corner's SPEF is the final extraction.
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(call handoff_stem,$(1)).spef $(HANDOFF_DIR)/$(1)/$(handoff_design_$(1))_$$$$corner.spef || exit 1; \
	done

	sdc=$$$$(python3 flow/common/handoff_modes.py $(handoff_signoff_$(1)) main-sdc) || exit 1; \
	for corner in $(HANDOFF_CORNERS); do \
	  $$(call handoff_orfs,$(1)) HANDOFF_STEP=liberty CORNERS=$$$$corner LEVEL_SDC=$$$$sdc \
	    RUN_LOG_NAME_STEM=liberty_$$$$corner run < /dev/null > /dev/null || { tail -20 $(HANDOFF_LOGS)/$(1)/liberty_$$$$corner.log; exit 1; }; \
	done

	for mode in $$$$(python3 flow/common/handoff_modes.py $(handoff_signoff_$(1)) names); do \
	  sdc=$$$$(python3 flow/common/handoff_modes.py $(handoff_signoff_$(1)) sdc $$$$mode) || exit 1; \
	  vars=$$$$(python3 flow/common/handoff_modes.py $(handoff_signoff_$(1)) vars $$$$mode) || exit 1; \
	  $$(call handoff_orfs,$(1)) HANDOFF_STEP=sdc CORNERS="$(HANDOFF_CORNERS)" HANDOFF_MODE=$$$$mode \
	    HANDOFF_MODE_SDC="$$$$sdc" HANDOFF_MODE_VARS="$$$$vars" \
	    RUN_LOG_NAME_STEM=sdc_$$$$mode run < /dev/null > /dev/null || { tail -20 $(HANDOFF_LOGS)/$(1)/sdc_$$$$mode.log; exit 1; }; \
	  test -s $(HANDOFF_DIR)/$(1)/$(handoff_design_$(1))_$$$$mode.sdc || { echo "handoff-$(1): no SDC of mode $$$$mode"; exit 1; }; \
	done

	@for output in $(call handoff_outputs,$(1)); do \
	  test -s $(HANDOFF_DIR)/$(1)/$$$$output || { echo "handoff-$(1): $$$$output was not written"; exit 1; }; \
	done
	cd $(HANDOFF_DIR)/$(1) && sha256sum * > SHA256SUMS && ls -l
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

.PHONY: handoff
handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))

# A level whose database is missing must stop before its first session, and a
# configuration whose modes name no SDC, or one that does not exist, must stop the
# mode reader.
HANDOFF_CASE_LOGS = build/handoff_cases

.PHONY: handoff-cases
handoff-cases:
	mkdir -p $(HANDOFF_CASE_LOGS)
	! $(MAKE) --no-print-directory handoff-dre_bank FLOW_WORK=$(HANDOFF_CASE_LOGS)/missing \
	  HANDOFF_DIR=$(HANDOFF_CASE_LOGS)/views > $(HANDOFF_CASE_LOGS)/missing.log 2>&1
	grep -qF "handoff-dre_bank: $(HANDOFF_CASE_LOGS)/missing/dre_bank/results/asap7/dre_bank/base/6_final.odb not found" \
	  $(HANDOFF_CASE_LOGS)/missing.log
	test ! -e $(HANDOFF_CASE_LOGS)/views/dre_bank
	! python3 flow/common/handoff_modes.py tests/cases/handoff_modes_bad.toml names 2> $(HANDOFF_CASE_LOGS)/modes.log
	grep -qF "a [[mode]] without a name or an sdc list" $(HANDOFF_CASE_LOGS)/modes.log
	sed '/^name = "func"/a sdc = ["constraints/manta_dre.sdc"]' tests/cases/handoff_modes_bad.toml > $(HANDOFF_CASE_LOGS)/modes_one.toml
	! python3 flow/common/handoff_modes.py $(HANDOFF_CASE_LOGS)/modes_one.toml sdc shift 2> $(HANDOFF_CASE_LOGS)/modes_one.log
	grep -qF "SDC constraints/manta_dre_shift.sdc not found" $(HANDOFF_CASE_LOGS)/modes_one.log
	@echo "handoff-cases: each bad input stops the hand-off as it must"
