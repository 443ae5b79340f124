PARTITIONS = dre_bank dre_ring
FLOW_CORES = 4

# a trial build can go elsewhere (FLOW_WORK=folder), with signoff run -D work=folder/LEVEL
FLOW_WORK ?= build/flow

# The ECO stage repairs slew, clock slew, setup and hold misses on the routed
# database, and with ECO_REPAIR=0 only extracts and reports them. It adds the typical
# corner, at which clock pin slew is judged. A detailed route that stops with DRT-1231
# leaves 5_eco_retry.odb, which a new session routes again, twice at most. The stage's
# incremental route has completed on both partitions (runs L5 and L6, the bank's after a
# DRT-1231), so the repair is on by default.
ECO_REPAIR ?= 1
ECO_CORNERS = CORNERS="slow fast typical" TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

# The platform sets DONT_USE_CELLS itself, so the list is passed on make's command
# line. DFFHQx4 has no scan twin, and SLVT is kept for repair, out of synthesis.
DONT_USE_PLACE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ*
DONT_USE_SYNTH = $(DONT_USE_PLACE) SDFH* *_ASAP7_75t_SL

# Views for the top come from each partition's final database, into the folder
# that the top reads.
PARTITION_VIEW_SOURCE = 6_final
PARTITION_VIEW_DIR ?= $(FLOW_WORK)/manta_dre/views
VIEW_CORNERS ?= slow typical fast

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(FLOW_WORK)/$(1) NUM_CORES=$(FLOW_CORES)

define partition_targets
.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-report $(1)-congestion $(1)-early $(1)-clean
.PHONY: $(1)-cts $(1)-route $(1)-gds $(1)-eco $(1)-views $(1)-signoff

$(1)-synth:
	$(call orfs,$(1)) DONT_USE_CELLS="$(DONT_USE_SYNTH)" synth

$(1)-floorplan: $(1)-synth
	$(call orfs,$(1)) DONT_USE_CELLS="$(DONT_USE_PLACE)" floorplan

$(1)-place: $(1)-floorplan
	$(call orfs,$(1)) DONT_USE_CELLS="$(DONT_USE_PLACE)" place

$(1)-cts: $(1)-place
	$(call orfs,$(1)) DONT_USE_CELLS="$(DONT_USE_PLACE)" cts
	$(call orfs,$(1)) DONT_USE_CELLS="$(DONT_USE_PLACE)" REPORT_STAGE=4_cts RUN_SCRIPT=flow/common/report_stage.tcl RUN_LOG_NAME_STEM=4_report run

# global route, judged first with its congestion map, then detailed route and fill
$(1)-route: $(1)-cts
	$(call orfs,$(1)) DONT_USE_CELLS="$(DONT_USE_PLACE)" grt
	$(call orfs,$(1)) DONT_USE_CELLS="$(DONT_USE_PLACE)" REPORT_STAGE=5_1_grt RUN_SCRIPT=flow/common/report_stage.tcl RUN_LOG_NAME_STEM=5_report run
	$(call orfs,$(1)) DONT_USE_CELLS="$(DONT_USE_PLACE)" IMAGE_STAGE=5_1_grt RUN_SCRIPT=flow/common/stage_image.tcl RUN_LOG_NAME_STEM=5_image OPENROAD_CMD="openroad -gui -no_init" run
	$(call orfs,$(1)) DONT_USE_CELLS="$(DONT_USE_PLACE)" route

# last misses, measured on the extracted routed database and repaired there
$(1)-eco: $(1)-route
	$(call orfs,$(1)) DONT_USE_CELLS="$(DONT_USE_PLACE)" $$(ECO_CORNERS) ECO_STEP=extract RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_extract run
	$(call orfs,$(1)) DONT_USE_CELLS="$(DONT_USE_PLACE)" $$(ECO_CORNERS) ECO_REPAIR=$(ECO_REPAIR) RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	for attempt in 2 3; do \
	  test -f $(FLOW_WORK)/$(1)/results/asap7/$(1)/base/5_eco_retry.odb || exit 0; \
	  $(call orfs,$(1)) DONT_USE_CELLS="$(DONT_USE_PLACE)" $$(ECO_CORNERS) ECO_STEP=route ECO_ATTEMPT=$$$$attempt \
	    RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_route$$$$attempt run || exit 1; \
	done; \
	test ! -f $(FLOW_WORK)/$(1)/results/asap7/$(1)/base/5_eco_retry.odb
	$(call orfs,$(1)) DONT_USE_CELLS="$(DONT_USE_PLACE)" $$(ECO_CORNERS) ECO_STEP=extract RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_extract_swap run
	$(call orfs,$(1)) DONT_USE_CELLS="$(DONT_USE_PLACE)" $$(ECO_CORNERS) ECO_REPAIR=$(ECO_REPAIR) RUN_SCRIPT=flow/common/eco_swap.tcl RUN_LOG_NAME_STEM=5_4_eco_swap run

# final database, extraction, GDS and the final report
$(1)-gds: $(1)-eco
	$(call orfs,$(1)) DONT_USE_CELLS="$(DONT_USE_PLACE)" finish
	$(call orfs,$(1)) DONT_USE_CELLS="$(DONT_USE_PLACE)" REPORT_STAGE=6_final RUN_SCRIPT=flow/common/report_stage.tcl RUN_LOG_NAME_STEM=6_summary run
	$(call orfs,$(1)) DONT_USE_CELLS="$(DONT_USE_PLACE)" IMAGE_STAGE=6_final RUN_SCRIPT=flow/common/stage_image.tcl RUN_LOG_NAME_STEM=6_image OPENROAD_CMD="openroad -gui -no_init" run

$(FLOW_WORK)/$(1)/results/asap7/$(1)/base/6_final.gds:
	$(MAKE) --no-print-directory $(1)-gds

# timing views and abstract for the top, one corner in each session, and the port
# registers' clock insertion delay, against which the top balances its clock
$(1)-views: $(FLOW_WORK)/$(1)/results/asap7/$(1)/base/6_final.gds
	for corner in $(VIEW_CORNERS); do \
	  $(call orfs,$(1)) DONT_USE_CELLS="$(DONT_USE_PLACE)" CORNERS=$$$$corner VIEW_SOURCE=$(PARTITION_VIEW_SOURCE) \
	    TYPICAL_LIB_FILES='$$$$(TC_NLDM_LIB_FILES) $$$$(ADDITIONAL_LIBS)' PARTITION_VIEWS=$(abspath $(PARTITION_VIEW_DIR)) \
	    RUN_SCRIPT=flow/common/partition_views.tcl RUN_LOG_NAME_STEM=view_$$$$corner run || exit 1; \
	  $(call orfs,$(1)) DONT_USE_CELLS="$(DONT_USE_PLACE)" CORNERS=$$$$corner \
	    TYPICAL_LIB_FILES='$$$$(TC_NLDM_LIB_FILES) $$$$(ADDITIONAL_LIBS)' \
	    RUN_SCRIPT=flow/common/port_clocks.tcl RUN_LOG_NAME_STEM=port_clocks_$$$$corner run || exit 1; \
	done

$(1)-signoff: $(FLOW_WORK)/$(1)/results/asap7/$(1)/base/6_final.gds
	signoff run signoff/$(1).toml -j $(FLOW_CORES) -D work=$(FLOW_WORK)/$(1)

# reports and the early sign-off read the last placed database and rebuild nothing
$(1)-report:
	$(call orfs,$(1)) DONT_USE_CELLS="$(DONT_USE_PLACE)" RUN_SCRIPT=flow/common/report_placed.tcl RUN_LOG_NAME_STEM=3_report run
	$(call orfs,$(1)) DONT_USE_CELLS="$(DONT_USE_PLACE)" RUN_SCRIPT=flow/common/placed_image.tcl RUN_LOG_NAME_STEM=3_image OPENROAD_CMD="openroad -gui -no_init" run

$(1)-congestion:
	$(call orfs,$(1)) DONT_USE_CELLS="$(DONT_USE_PLACE)" RUN_SCRIPT=flow/common/report_congestion.tcl RUN_LOG_NAME_STEM=3_congestion run

$(1)-early:
	signoff run signoff/$(1).toml -j $(FLOW_CORES) --out $(FLOW_WORK)/$(1)/signoff_early -D work=$(FLOW_WORK)/$(1) --early $(FLOW_WORK)/$(1)/results/asap7/$(1)/base/3_place.odb

$(1)-clean:
	rm -rf $(FLOW_WORK)/$(1)
endef

$(foreach partition,$(PARTITIONS),$(eval $(call partition_targets,$(partition))))

.PHONY: partitions-place partitions-report partitions-gds partitions-views partitions-signoff
partitions-place: $(addsuffix -place,$(PARTITIONS))
partitions-report: $(addsuffix -report,$(PARTITIONS))
partitions-gds: $(addsuffix -gds,$(PARTITIONS))
partitions-views: $(addsuffix -views,$(PARTITIONS))
partitions-signoff: $(addsuffix -signoff,$(PARTITIONS))

-include flow/manta_dre/top.mk
