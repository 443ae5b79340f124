# stage targets of each area live in the included files
.PHONY: all test
all: test

-include model/model.mk
-include tb/bench.mk
-include flow/flow.mk
-include flow/signoff.mk
-include eco/revb.mk
-include dft/dft.mk
-include flow/handoff.mk

test: bench-lint model-test
