# Getafe-IC build and check targets
SHELL := /bin/bash
export TMPDIR ?= /tmp
THREADS ?= 4

RTL_COMMON := $(sort $(wildcard rtl/common/*.sv))
RTL_BANK := $(sort $(wildcard rtl/bank/*.sv))
RTL_TOP := $(sort $(wildcard rtl/top/*.sv))
MODELS := $(sort $(wildcard models/*.sv))
KIT_SEQ := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: help lint model xprop check signoff signoff-function

help:
	@echo "make lint | model | check | signoff-function | flow targets from flow/flow.mk and flow/top.mk"

# RTL lint
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module icache_top verilator.vlt $(RTL_COMMON) $(RTL_BANK) $(RTL_TOP) $(MODELS) $(KIT_SEQ)

# protocol models, outside CI
model:
	$(MAKE) -C model

# four-state simulation of the top after each reset: no control output may be unknown
xprop:
	tests/xprop/run.sh

# sign-off function checks on both levels
signoff-function:
	signoff run signoff/icache_bank.toml --only lock,design,bench --out build/ci/bank_function
	signoff run signoff/icache_top.toml --only lock,design,bench --out build/ci/top_function

# landing checks: function on both levels, the bank through global placement with its gate and the
# floorplan check, and early sign-off on every level
check:
	@mkdir -p build/ci
	tests/xprop/run.sh
	signoff run signoff/icache_bank.toml --only lock,design,bench,coverage,mutants --out build/ci/bank_function
	signoff run signoff/icache_top.toml --only lock,design,bench,coverage,mutants --out build/ci/top_function
	$(MAKE) ci-bank-place
	signoff run signoff/icache_bank.toml --early build/icache_bank/3_1_global_place.odb --out build/ci/bank_early
	$(MAKE) bank-views top-synth BANK_VIEW_DB=build/icache_bank/3_place.odb
	signoff run signoff/icache_top.toml --early build/icache_top/1_synth.v --out build/ci/top_early

# Every level from RTL to GDS, the sign-off command on each, then the project's own checks. Every step runs
# even after a failure, and the target fails if any did. SIGNOFF_FLAGS=--record adds the figures to
# runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) bank-gds bank-views top-gds
	status=0; \
	signoff run signoff/icache_bank.toml --out build/signoff/icache_bank $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/icache_top.toml --out build/signoff/icache_top $(SIGNOFF_FLAGS) || status=1; \
	for target in check-targets-bank check-targets-top flat-timing scan-sim-bank scan-sim-top xprop; do \
		$(MAKE) $$target || status=1; \
	done; \
	exit $$status

-include flow/flow.mk
-include flow/top.mk
-include flow/checks.mk
-include flow/handoff.mk
