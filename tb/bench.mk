BENCH_DIR := build/bench
BENCH_TOP := manta_dre_tb
BENCH_FILES := tb/manta_dre_tb.sv
BENCH_RTL := $(wildcard rtl/lib/*.sv) $(wildcard rtl/bank/*.sv) $(wildcard rtl/ring/*.sv) \
	$(wildcard rtl/top/*.sv) $(wildcard macros/models/*.sv)
BENCH_TESTS := workload single_ring many_rings snoop_burst line_burst out_of_order \
	backpressure reset_clk reset_apb registers ecc races restart_stale ring_reuse refetch_fair \
	fetch_starve reset_tags reset_apb_fall
BENCH_PERIOD := 1.111
# the registers run starts from random flip-flop and macro contents, as at power-up
BENCH_RANDOM_START := registers
BENCH_THREADS := 4
BENCH_VERILATOR := verilator --timing --timescale 1ns/1ps --top-module $(BENCH_TOP)
# The bench's initial block becomes one C++ function of some 25 MB, which takes about
# 50 minutes to compile at -Os and under 2 minutes at -O0. The runs take seconds either way.
BENCH_OPT := -O0

# style warnings do not apply to the bench, and its clock delay is set at run time
BENCH_LINT_FLAGS := -Wall -Wno-style -Wno-ZERODLY

.PHONY: bench bench-build bench-lint bench-misses bench-mutants model-test

bench-build: $(BENCH_DIR)/obj/V$(BENCH_TOP)

$(BENCH_DIR)/obj/V$(BENCH_TOP): $(BENCH_FILES) $(BENCH_RTL)
	@test -f rtl/top/manta_dre.sv || { echo "bench: rtl/top/manta_dre.sv is missing"; exit 1; }
	$(BENCH_VERILATOR) --binary -j $(BENCH_THREADS) -Wno-fatal -Mdir $(BENCH_DIR)/obj \
		-MAKEFLAGS "OPT_FAST=$(BENCH_OPT) OPT_SLOW=$(BENCH_OPT) OPT_GLOBAL=$(BENCH_OPT)" \
		$(BENCH_FILES) $(BENCH_RTL) > $(BENCH_DIR)/build.log 2>&1 || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

$(BENCH_DIR)/obj/V$(BENCH_TOP): | $(BENCH_DIR)

$(BENCH_DIR):
	mkdir -p $@

bench: $(BENCH_DIR)/obj/V$(BENCH_TOP)
	@failed=0; \
	for test in $(BENCH_TESTS); do \
		log=$(BENCH_DIR)/$$test.log; \
		start=$$(date +%s%N); \
		start_args=""; \
		case " $(BENCH_RANDOM_START) " in *" $$test "*) start_args="+verilator+rand+reset+2";; esac; \
		timeout 120 $(BENCH_DIR)/obj/V$(BENCH_TOP) +test=$$test $$start_args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
		milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		last=$$(grep -v "^- " $$log | tail -n 1); \
		if grep -q "BENCH FAIL" $$log || [ "$$last" != "BENCH PASS" ]; then \
			failed=1; \
			printf "%-14s FAIL %6d ms  %s\n" $$test $$milliseconds "$$(grep -m1 'BENCH FAIL' $$log || echo "$$last")"; \
		else \
			printf "%-14s pass %6d ms  %s\n" $$test $$milliseconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
		fi; \
	done; \
	exit $$failed

# Runs of a target that the present RTL misses, kept out of BENCH_TESTS and of the
# sign-off's list. Each must fail on its sustained rate alone. A pass or any other
# failure stops the target, so that the list stays true.
BENCH_MISSES := rings_ahead rings_ahead3 rings_ahead4 rate_small rate_large rate_many

bench-misses: $(BENCH_DIR)/obj/V$(BENCH_TOP)
	@failed=0; \
	for test in $(BENCH_MISSES); do \
		log=$(BENCH_DIR)/$$test.log; \
		timeout 120 $(BENCH_DIR)/obj/V$(BENCH_TOP) +test=$$test +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
		reason=$$(grep -m1 'BENCH FAIL' $$log); \
		figure=$$(grep '^FIGURE' $$log | head -n 1); \
		last=$$(grep -v "^- " $$log | tail -n 1); \
		case "$$reason" in \
		"BENCH FAIL sustained "*) \
			printf "%-14s miss   %s\n" $$test "$$figure";; \
		"") \
			failed=1; \
			if [ "$$last" = "BENCH PASS" ]; then \
				printf "%-14s PASSED %s, no longer a miss: move it to BENCH_TESTS\n" $$test "$$figure"; \
			else \
				printf "%-14s FAIL   %s\n" $$test "$$last"; \
			fi;; \
		*) \
			failed=1; \
			printf "%-14s FAIL   %s\n" $$test "$$reason";; \
		esac; \
	done; \
	exit $$failed

bench-lint: | $(BENCH_DIR)
	@test -f rtl/top/manta_dre.sv || { echo "bench-lint: rtl/top/manta_dre.sv is missing"; exit 1; }
	@$(BENCH_VERILATOR) --lint-only -Wno-fatal $(BENCH_LINT_FLAGS) $(BENCH_FILES) $(BENCH_RTL) \
		> $(BENCH_DIR)/lint.log 2>&1; \
	status=$$?; \
	grep -E "^%(Warning|Error)[^:]*: $(BENCH_FILES):" $(BENCH_DIR)/lint.log; \
	grep -E "^%Error" $(BENCH_DIR)/lint.log; \
	if [ $$status -ne 0 ] || grep -qE "^%(Warning|Error)[^:]*: $(BENCH_FILES):" $(BENCH_DIR)/lint.log; then exit 1; fi

model-test:
	python3 -m pytest -q tests

# Each case in tests/cases is a mutant of the sign-off draw written into the RTL, with
# the bench run that must fail on it. The copies are built outside CI, a few minutes each.
BENCH_MUTANTS := $(wildcard tests/cases/mutant_*.patch)

bench-mutants: | $(BENCH_DIR)
	@failed=0; \
	for case in $(BENCH_MUTANTS); do \
		name=$$(basename $$case .patch); \
		copy=$(BENCH_DIR)/$$name; \
		test=$$(sed -n 's/^run: //p' $$case | head -n 1); \
		rm -rf $$copy; \
		mkdir -p $$copy; \
		cp -r rtl macros $$copy/; \
		if ! patch -s -d $$copy -p1 < $$case; then \
			echo "$$name: the case does not apply to the RTL"; \
			failed=1; \
			continue; \
		fi; \
		if ! $(MAKE) --no-print-directory bench-build BENCH_DIR=$$copy \
			BENCH_RTL="$$(ls $$copy/rtl/*/*.sv $$copy/macros/models/*.sv | tr '\n' ' ')" > $$copy/make.log 2>&1; then \
			echo "$$name: the bench does not build"; \
			failed=1; \
			continue; \
		fi; \
		start_args=""; \
		case " $(BENCH_RANDOM_START) " in *" $$test "*) start_args="+verilator+rand+reset+2";; esac; \
		timeout 300 $$copy/obj/V$(BENCH_TOP) +test=$$test $$start_args +period_ns=$(BENCH_PERIOD) > $$copy/$$test.log 2>&1; \
		if grep -q "BENCH FAIL" $$copy/$$test.log; then \
			printf "%-16s caught  %s\n" $$name "$$(grep -m1 'BENCH FAIL' $$copy/$$test.log)"; \
		else \
			failed=1; \
			printf "%-16s MISSED  %s\n" $$name "$$(grep -v '^- ' $$copy/$$test.log | tail -n 1)"; \
		fi; \
	done; \
	[ -n "$(BENCH_MUTANTS)" ] || { echo "bench-mutants: no case in tests/cases"; failed=1; }; \
	exit $$failed
