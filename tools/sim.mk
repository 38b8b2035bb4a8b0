# Testbench runs: Verilator (as the sign-off command runs it) and Poppy (four-state)

SIM_BUILD := $(BUILD)/tb
SIM_DESIGN := designs/laumontite_psb.json
SIM_RTL = rtl/psb_pkg.sv $(filter-out rtl/psb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_BENCH = $(shell cat tb/files.f)
SIM_JOBS ?= 3

# Assertions bound into the RTL, for these runs only: the sign-off bench has none inside dut
SIM_CHECKS = $(sort $(wildcard tb/checks/*.sv))

# Runs and the first clock's period, as the design description lists them
SIM_RUNS = python3 -c 'import json; [print(p) for p in json.load(open("$(SIM_DESIGN)"))["bench"]["plusargs"]]'
SIM_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(SIM_DESIGN)"))["clocks"][0]["period_ns"])')

$(SIM_BUILD)/verilator/Vlaumontite_psb_tb: $(SIM_RTL) $(SIM_BENCH) $(SIM_CHECKS) tb/files.f
	@mkdir -p $(SIM_BUILD)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-ZERODLY \
	  --timescale 1ns/1ps -j $(SIM_JOBS) --top-module laumontite_psb_tb \
	  -Mdir $(SIM_BUILD)/verilator -o Vlaumontite_psb_tb $(SIM_RTL) $(SIM_BENCH) $(SIM_CHECKS) \
	  > $(SIM_BUILD)/verilator/build.log 2>&1 || (tail -40 $(SIM_BUILD)/verilator/build.log; exit 1)

# Each run's verdict is the last line the bench prints, before the simulator's own report
define sim_runs
	@mkdir -p $(SIM_BUILD)/$(1); passed=0; failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed -e 's/^+//' -e 's/ +/,/g'); \
	  start=$$(date +%s.%N); \
	  $(2) $$args +period_ns=$(SIM_PERIOD) > $(SIM_BUILD)/$(1)/$$name.log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -v -e '^- ' -e '^\s*$$' $(SIM_BUILD)/$(1)/$$name.log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then passed=$$((passed + 1)); result=PASS; \
	  else failed=$$((failed + 1)); result=FAIL; fi; \
	  printf '%-4s %-28s %6.1f s  %s\n' $$result "$$name" $$seconds \
	    "$$(grep -h '^FIGURE' $(SIM_BUILD)/$(1)/$$name.log | tr '\n' ' ')"; \
	done < <($(SIM_RUNS)); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
endef

.PHONY: test test-four-state
test: SHELL := /bin/bash
test: $(SIM_BUILD)/verilator/Vlaumontite_psb_tb
	$(call sim_runs,verilator,$(SIM_BUILD)/verilator/Vlaumontite_psb_tb)

test-four-state: SHELL := /bin/bash
test-four-state:
	@mkdir -p $(SIM_BUILD)/poppy
	$(call sim_runs,poppy,poppy sim --timescale 1ns/1ps --top laumontite_psb_tb --threads 1 --build-threads $(SIM_JOBS) --cache $(SIM_BUILD)/poppy/cache $(SIM_RTL) $(SIM_BENCH) $(SIM_CHECKS))
