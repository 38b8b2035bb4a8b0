# Testbench runs: Verilator (as the sign-off command runs it) and Poppy (four-state)

SIM_BUILD := $(BUILD)/tb
SIM_DESIGN := designs/laumontite_psb.json
SIM_RTL = rtl/psb_pkg.sv $(filter-out rtl/psb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_BENCH = $(shell cat tb/files.f)
SIM_JOBS ?= 3

# Assertions bound into the RTL, for these runs only: the sign-off bench has none inside dut
SIM_CHECKS = $(sort $(wildcard tb/checks/*.sv))

# Runs and the first clock's period, as a design description lists them
SIM_RUNS = python3 -c 'import json; [print(p) for p in json.load(open("$(1)"))["bench"]["plusargs"]]'
SIM_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(SIM_DESIGN)"))["clocks"][0]["period_ns"])')

SIM_VERILATOR = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-ZERODLY \
  --timescale 1ns/1ps -j $(SIM_JOBS) --top-module laumontite_psb_tb -o Vlaumontite_psb_tb

$(SIM_BUILD)/verilator/Vlaumontite_psb_tb: $(SIM_RTL) $(SIM_BENCH) $(SIM_CHECKS) tb/files.f
	@mkdir -p $(SIM_BUILD)/verilator
	$(SIM_VERILATOR) -Mdir $(SIM_BUILD)/verilator $(SIM_RTL) $(SIM_BENCH) $(SIM_CHECKS) \
	  > $(SIM_BUILD)/verilator/build.log 2>&1 || (tail -40 $(SIM_BUILD)/verilator/build.log; exit 1)

# Each run's verdict is the last line the bench prints, before the simulator's own report.
# Arguments: log folder, bench command, design description.
define sim_runs
	@mkdir -p $(1); passed=0; failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed -e 's/^+//' -e 's/ +/,/g'); \
	  if [ $${#name} -gt 120 ]; then name="$${name:0:100}...$$(echo "$$args" | md5sum | cut -c1-8)"; fi; \
	  start=$$(date +%s.%N); \
	  $(2) $$args +period_ns=$(SIM_PERIOD) > $(1)/$$name.log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -v -e '^- ' -e '^\s*$$' $(1)/$$name.log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then passed=$$((passed + 1)); result=PASS; \
	  else failed=$$((failed + 1)); result=FAIL; fi; \
	  printf '%-4s %-28s %6.1f s  %s\n' $$result "$$name" $$seconds \
	    "$$(grep -h '^FIGURE' $(1)/$$name.log | tr '\n' ' ')"; \
	done < <($(call SIM_RUNS,$(3))); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
endef

# The runs that the design description lists
.PHONY: test test-four-state
test: SHELL := /bin/bash
test: $(SIM_BUILD)/verilator/Vlaumontite_psb_tb
	$(call sim_runs,$(SIM_BUILD)/verilator,$(SIM_BUILD)/verilator/Vlaumontite_psb_tb,$(SIM_DESIGN))

test-four-state: SHELL := /bin/bash
test-four-state:
	$(call sim_runs,$(SIM_BUILD)/poppy,poppy sim --timescale 1ns/1ps --top laumontite_psb_tb --threads 1 --build-threads $(SIM_JOBS) --cache $(SIM_BUILD)/poppy/cache $(SIM_RTL) $(SIM_BENCH) $(SIM_CHECKS),$(SIM_DESIGN))

# Latency checks seen to fail. Each patch adds flops to a copy of the RTL and names a run, which must
# fail with the check's message. The run goes on past the first failed assertion, because the
# partition's own latency assertions fire before the end-to-end checks can.
LATENCY_MUTANTS = $(sort $(wildcard tests/latency_mutants/*.patch))
LATENCY_MUTANT_BUILD := $(BUILD)/latency_mutants

.PHONY: bench-check-mutants
bench-check-mutants: SHELL := /bin/bash
bench-check-mutants: $(LATENCY_MUTANTS) $(SIM_BENCH) $(SIM_CHECKS)
	@test -n "$(LATENCY_MUTANTS)" || { echo "no patch in tests/latency_mutants"; exit 1; }; \
	failed=0; \
	for patch in $(LATENCY_MUTANTS); do \
	  name=$$(basename $$patch .patch); \
	  dir=$(LATENCY_MUTANT_BUILD)/$$name; \
	  run=$$(sed -n 's/^Run: //p' $$patch); \
	  expect=$$(sed -n 's/^Expect: //p' $$patch); \
	  if [ -z "$$run" ] || [ -z "$$expect" ]; then echo "FAIL $$name: no Run or Expect line"; failed=1; continue; fi; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	  if ! patch -s -p1 -d $$dir < $$patch > $$dir/patch.log 2>&1; then echo "FAIL $$name: the patch does not apply"; failed=1; continue; fi; \
	  rtl="$$dir/rtl/psb_pkg.sv $$(ls $$dir/rtl/*.sv | grep -v '/psb_pkg.sv$$')"; \
	  if ! $(SIM_VERILATOR) -Mdir $$dir/verilator $$rtl $(SIM_BENCH) $(SIM_CHECKS) > $$dir/build.log 2>&1; then \
	    echo "FAIL $$name: the bench does not build (see $$dir/build.log)"; failed=1; continue; fi; \
	  $$dir/verilator/Vlaumontite_psb_tb $$run +period_ns=$(SIM_PERIOD) +verilator+error+limit+100000 > $$dir/run.log 2>&1; \
	  status=$$?; \
	  verdict=$$(grep -v -e '^- ' -e '^\s*$$' $$dir/run.log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then echo "FAIL $$name: the mutated run passed"; failed=1; \
	  elif ! grep -q -F -e "$$expect" $$dir/run.log; then echo "FAIL $$name: the run failed without '$$expect' (see $$dir/run.log)"; failed=1; \
	  else echo "PASS $$name: $$run failed with $$(grep -m1 -F -e "$$expect" $$dir/run.log)"; fi; \
	done; \
	test $$failed -eq 0
