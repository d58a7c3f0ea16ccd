# simulator used for unit benches and the reset simulation
SIMULATOR := poppy sim
SIM_THREADS ?= 2
SEED ?= 1

# $(call simulate,FILELIST,TOP,PLUSARGS)
simulate = $(SIMULATOR) --threads $(SIM_THREADS) -f $(1) --top $(2) --seed $(SEED) $(3)

# The bench's lint fails on the warnings that mark a race between processes. The others, mostly widths,
# unused bits and style, stay in the log.
LINT_BUILD := build/lint
BENCH_RACE_WARNINGS := INITIALDLY|COMBDLY|BLKANDNBLK|MULTIDRIVEN

.PHONY: lint-bench

lint-bench:
	@mkdir -p $(LINT_BUILD)
	@verilator --lint-only -Wall -Wno-fatal --timing --timescale 1ns/1ps --top-module gazelle_jrx_tb \
	  -f tb/gazelle_jrx.f > $(LINT_BUILD)/bench.log 2>&1 || \
	  { echo "FAIL: bench lint did not run (see $(LINT_BUILD)/bench.log)"; exit 1; }
	@if grep -E '^%Warning-($(BENCH_RACE_WARNINGS)): tb/' $(LINT_BUILD)/bench.log; then \
	  echo "FAIL: race warnings in tb/ (see $(LINT_BUILD)/bench.log)"; exit 1; fi
	@echo "PASS: bench lint, no race warning in tb/ among $$(grep -c '^%Warning' $(LINT_BUILD)/bench.log) warnings"
