PARTITIONS = dre_bank dre_ring
FLOW_CORES = 4

# The platform sets DONT_USE_CELLS itself, so the list is passed on make's command
# line. DFFHQx4 has no scan twin, and SLVT is kept for repair, out of synthesis.
DONT_USE_PLACE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ*
DONT_USE_SYNTH = $(DONT_USE_PLACE) SDFH* *_ASAP7_75t_SL

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=build/flow/$(1) NUM_CORES=$(FLOW_CORES)

define partition_targets
.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-report $(1)-congestion $(1)-early $(1)-clean

$(1)-synth:
	$(call orfs,$(1)) DONT_USE_CELLS="$(DONT_USE_SYNTH)" synth

$(1)-floorplan: $(1)-synth
	$(call orfs,$(1)) DONT_USE_CELLS="$(DONT_USE_PLACE)" floorplan

$(1)-place: $(1)-floorplan
	$(call orfs,$(1)) DONT_USE_CELLS="$(DONT_USE_PLACE)" place

# reports and the early sign-off read the last placed database and rebuild nothing
$(1)-report:
	$(call orfs,$(1)) DONT_USE_CELLS="$(DONT_USE_PLACE)" RUN_SCRIPT=flow/common/report_placed.tcl RUN_LOG_NAME_STEM=3_report run
	$(call orfs,$(1)) DONT_USE_CELLS="$(DONT_USE_PLACE)" RUN_SCRIPT=flow/common/placed_image.tcl RUN_LOG_NAME_STEM=3_image OPENROAD_CMD="openroad -gui -no_init" run

$(1)-congestion:
	$(call orfs,$(1)) DONT_USE_CELLS="$(DONT_USE_PLACE)" RUN_SCRIPT=flow/common/report_congestion.tcl RUN_LOG_NAME_STEM=3_congestion run

$(1)-early:
	signoff run signoff/$(1).toml -j $(FLOW_CORES) --out build/flow/$(1)/signoff_early --early build/flow/$(1)/results/asap7/$(1)/base/3_place.odb

$(1)-clean:
	rm -rf build/flow/$(1)
endef

$(foreach partition,$(PARTITIONS),$(eval $(call partition_targets,$(partition))))

.PHONY: partitions-place partitions-report
partitions-place: $(addsuffix -place,$(PARTITIONS))
partitions-report: $(addsuffix -report,$(PARTITIONS))

-include flow/manta_dre/top.mk
