SIGNOFF_LEVELS = dre_bank dre_ring manta_dre
SIGNOFF_RUN_CORES ?= 4
SIGNOFF_SCRIPT_THREADS ?= 2
SIGNOFF_FLAT_JOBS ?= 2
SIGNOFF_STEP_LOGS = build/signoff_steps
SIGNOFF_FLAT_WORK = build/signoff_flat

final_odb = build/flow/$(1)/results/asap7/$(1)/base/6_final.odb

# whole run of one level
# A pattern rule, so that a level's own rule, where the flow defines one, takes precedence.
%-signoff:
	signoff run signoff/$*.toml -j $(SIGNOFF_RUN_CORES)

# own checks on the final databases and the whole runs
.PHONY: signoff-flat-timing signoff-flat-placed signoff-targets signoff-cases signoff-clean signoff
.PHONY: $(addprefix signoff-floorplan-,$(SIGNOFF_LEVELS))

$(addprefix signoff-floorplan-,$(SIGNOFF_LEVELS)): signoff-floorplan-%:
	python3 scripts/check_floorplan.py $* --odb $(call final_odb,$*) --config flow/$*/config.mk \
	  --threads $(SIGNOFF_SCRIPT_THREADS) --prefix final/$*/

signoff-flat-timing:
	python3 scripts/signoff_flat_timing.py --runs build/signoff --work $(SIGNOFF_FLAT_WORK) \
	  --threads $(SIGNOFF_SCRIPT_THREADS) --jobs $(SIGNOFF_FLAT_JOBS)

signoff-targets:
	python3 scripts/signoff_targets.py --runs build/signoff

# the same flat timing on the placed databases, with placement parasitics and ideal clocks
signoff-flat-placed:
	python3 scripts/signoff_flat_timing.py --placed --work build/signoff_flat_placed --threads $(SIGNOFF_SCRIPT_THREADS)

# Each committed case misses its targets one by one, and the check must report each miss.
signoff-cases:
	mkdir -p $(SIGNOFF_STEP_LOGS)
	! python3 scripts/signoff_targets.py --facts tests/cases/signoff_targets_bad.json > $(SIGNOFF_STEP_LOGS)/targets_case.log
	for item in slvt/dre_ring slvt/design ir/dre_bank/VDD ir/dre_ring/VSS; do \
	  grep -qF "FAIL  targets/$$item:" $(SIGNOFF_STEP_LOGS)/targets_case.log || { echo "the bad case passed $$item"; exit 1; }; \
	done
	grep -qF "pass  targets/slvt/dre_bank:" $(SIGNOFF_STEP_LOGS)/targets_case.log
	! python3 scripts/signoff_flat_timing.py --facts tests/cases/signoff_flat_bad > $(SIGNOFF_STEP_LOGS)/flat_case.log
	for item in annotation/func/SS setup/func/SS hold/func/FF crossing_setup/func/SS crossing_hold/func/FF \
	  boundary_skew/func/SS/u_bank2 session/shift/SS; do \
	  grep -qF "FAIL  flat_timing/$$item:" $(SIGNOFF_STEP_LOGS)/flat_case.log || { echo "the bad case passed $$item"; exit 1; }; \
	done
	grep -qF "pass  flat_timing/boundary_skew/func/SS/u_ring:" $(SIGNOFF_STEP_LOGS)/flat_case.log

# every level from nothing
signoff-clean:
	rm -rf $(addprefix build/flow/,$(SIGNOFF_LEVELS)) $(addprefix build/signoff/,$(SIGNOFF_LEVELS)) $(SIGNOFF_FLAT_WORK)

# Steps run in this order. A step runs only when the build steps that it reads have passed,
# so that a failed build stops what depends on it while independent checks still run. A
# whole run that ends in FAIL still leaves its netlist and parasitics, so the own checks
# depend on the builds and report missing inputs themselves. Every passed step is given
# to the next ones with -o, because the stage targets are phony and a later step would
# otherwise run the flow again through its prerequisites.
SIGNOFF_ECO_STEPS ?= manta_dre_revb-gds manta_dre_revb-signoff
SIGNOFF_STEPS = signoff-clean dre_bank-gds dre_ring-gds dre_bank-signoff dre_ring-signoff \
	manta_dre-views manta_dre-gds manta_dre-signoff $(SIGNOFF_ECO_STEPS) scan-flush four-state \
	$(addprefix signoff-floorplan-,$(SIGNOFF_LEVELS)) signoff-flat-timing signoff-targets

signoff_needs_dre_bank-gds = signoff-clean
signoff_needs_dre_ring-gds = signoff-clean
signoff_needs_dre_bank-signoff = dre_bank-gds
signoff_needs_dre_ring-signoff = dre_ring-gds
signoff_needs_manta_dre-views = dre_bank-gds dre_ring-gds
signoff_needs_manta_dre-gds = manta_dre-views
signoff_needs_manta_dre-signoff = manta_dre-gds
signoff_needs_manta_dre_revb-gds = manta_dre-gds
signoff_needs_manta_dre_revb-signoff = manta_dre_revb-gds
signoff_needs_scan-flush = manta_dre-gds
signoff_needs_four-state = signoff-clean
signoff_needs_signoff-floorplan-dre_bank = dre_bank-gds
signoff_needs_signoff-floorplan-dre_ring = dre_ring-gds
signoff_needs_signoff-floorplan-manta_dre = manta_dre-gds
signoff_needs_signoff-flat-timing = manta_dre-gds
signoff_needs_signoff-targets = manta_dre-gds

define signoff_step
blocked=; \
for need in $(signoff_needs_$(1)); do \
  case " $$failed " in *" $$need "*) blocked="$$blocked $$need";; esac; \
done; \
start=$$(date +%s); \
if [ -n "$$blocked" ]; then \
  echo "FAIL  $(1): not run, after$$blocked"; failed="$$failed $(1)"; \
elif $(MAKE) --no-print-directory $$built $(1) > $(SIGNOFF_STEP_LOGS)/$(1).log 2>&1 < /dev/null; then \
  echo "pass  $(1) ($$(( $$(date +%s) - start )) s)"; built="$$built -o $(1)"; \
else \
  echo "FAIL  $(1) ($$(( $$(date +%s) - start )) s), see $(SIGNOFF_STEP_LOGS)/$(1).log"; failed="$$failed $(1)"; \
  tail -n 20 $(SIGNOFF_STEP_LOGS)/$(1).log; \
fi;
endef

signoff:
	@mkdir -p $(SIGNOFF_STEP_LOGS); failed=; built=; \
	$(foreach step,$(SIGNOFF_STEPS),$(call signoff_step,$(step))) \
	if [ -n "$$failed" ]; then echo "make signoff: failed$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"
