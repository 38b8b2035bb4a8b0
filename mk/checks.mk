# Own checks beside the sign-off command: flat timing, clock report, targets, scan shift
include flow/settings.mk

CHECKS_DIR = $(BUILD)/checks
CHECK_PARTITION = $(BUILD)/psb_partition
CHECK_TOP = $(BUILD)/laumontite_psb
CHECK_THREADS = 3
CHECK_TIMEOUT = 1800
CHECK_MODES = func shift
CHECK_CORNERS = slow fast
CHECK_KIT = KIT_DIR=$(KIT_DIR) CELL_VTS='$(CELL_VTS)'

# Parasitics of a corner: the layout's own file, else the last sign-off run's.
# The kit has one set of extraction rules, so the top's single file serves both corners.
signoff_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
partition_spef = $(firstword $(wildcard $(CHECK_PARTITION)/psb_partition_$(1).spef \
  $(BUILD)/signoff/psb_partition/parasitics/$(call signoff_corner,$(1)).spef) $(CHECK_PARTITION)/psb_partition_$(1).spef)
top_spef = $(firstword $(wildcard $(CHECK_TOP)/laumontite_psb_$(1).spef $(CHECK_TOP)/final.spef \
  $(BUILD)/signoff/laumontite_psb/parasitics/$(call signoff_corner,$(1)).spef) $(CHECK_TOP)/final.spef)
flat_parasitics = . $(call top_spef,$(1)) $(foreach k,0 1 2 3,u_partition$(k) $(call partition_spef,$(1)))

.PHONY: flat-timing clock-report checks scan-sim scan-sim-partition scan-sim-top
flat-timing clock-report: THREADS = $(CHECK_THREADS)

# Flat timing, both levels' netlists and every copy's parasitics, one mode and corner a session
flat-timing:
	@mkdir -p $(CHECKS_DIR)/flat_timing
	@$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
	  rm -f $(CHECKS_DIR)/flat_timing/$(mode)_$(corner)/summary.tsv; \
	  echo "flat timing $(mode) $(corner)"; \
	  $(CHECK_KIT) CORNER=$(corner) MODE=$(mode) DESIGN_TOP=laumontite_psb \
	    NETLISTS='$(CHECK_PARTITION)/final.v $(CHECK_TOP)/final.v' SDC_FILE=constraints/laumontite_psb_$(mode).sdc \
	    PARASITICS='$(call flat_parasitics,$(corner))' REPORT_DIR=$(CHECKS_DIR)/flat_timing/$(mode)_$(corner) \
	    $(FLAT_TIMING_HOOKS) timeout $(CHECK_TIMEOUT) $(PNR) -log $(CHECKS_DIR)/flat_timing/$(mode)_$(corner).log \
	    scripts/flat_timing.tcl > /dev/null 2>&1 || tail -3 $(CHECKS_DIR)/flat_timing/$(mode)_$(corner).log;))
	python3 scripts/summarize_checks.py flat-timing $(CHECKS_DIR)/flat_timing $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(mode)_$(corner)))

# The worst host path at SS, reported for the top alone and flat, side by side
# (review row RL-04)
SPLIT_FROM = host_wr_valid
SPLIT_TO = u_ingress.budget[9]$$_DFF_P_
SPLIT_SESSION_top = DESIGN_TOP=laumontite_psb NETLISTS='$(CHECK_TOP)/final.v' \
  BLOCK_LIBERTY=$(CHECK_PARTITION)/psb_partition_slow.lib PARASITICS='. $(call top_spef,slow)'
SPLIT_SESSION_flat = DESIGN_TOP=laumontite_psb NETLISTS='$(CHECK_PARTITION)/final.v $(CHECK_TOP)/final.v' \
  PARASITICS='$(call flat_parasitics,slow)'

.PHONY: path-split
path-split: THREADS = $(CHECK_THREADS)
path-split:
	@mkdir -p $(CHECKS_DIR)/path_split
	@$(foreach session,top flat,\
	  $(CHECK_KIT) CORNER=slow MODE=func $(SPLIT_SESSION_$(session)) SDC_FILE=constraints/laumontite_psb_func.sdc \
	    PATH_FROM='$(SPLIT_FROM)' PATH_TO='$(SPLIT_TO)' REPORT_DIR=$(CHECKS_DIR)/path_split/$(session) \
	    timeout $(CHECK_TIMEOUT) $(PNR) -log $(CHECKS_DIR)/path_split/$(session).log scripts/path_split.tcl > /dev/null 2>&1 \
	    || { tail -3 $(CHECKS_DIR)/path_split/$(session).log; exit 1; };)
	python3 scripts/path_split.py "top alone" $(CHECKS_DIR)/path_split/top/path.rpt flat $(CHECKS_DIR)/path_split/flat/path.rpt \
	  | tee $(CHECKS_DIR)/path_split/split.txt

# Clock report: each level alone, then flat, in the functional mode
CLOCK_LEVEL_psb_partition = DESIGN_TOP=psb_partition NETLISTS='$(CHECK_PARTITION)/final.v' \
  SDC_FILE=constraints/psb_partition_func.sdc PARASITICS='. $(call partition_spef,$(1))'
CLOCK_LEVEL_laumontite_psb = DESIGN_TOP=laumontite_psb NETLISTS='$(CHECK_TOP)/final.v' \
  BLOCK_LIBERTY=$(CHECK_PARTITION)/psb_partition_$(1).lib SDC_FILE=constraints/laumontite_psb_func.sdc \
  PARASITICS='. $(call top_spef,$(1))'
CLOCK_LEVEL_flat = DESIGN_TOP=laumontite_psb NETLISTS='$(CHECK_PARTITION)/final.v $(CHECK_TOP)/final.v' \
  SDC_FILE=constraints/laumontite_psb_func.sdc PARASITICS='$(call flat_parasitics,$(1))'
CLOCK_LEVELS = psb_partition laumontite_psb flat

clock-report:
	@mkdir -p $(CHECKS_DIR)/clock_report
	@$(foreach level,$(CLOCK_LEVELS),$(foreach corner,$(CHECK_CORNERS),\
	  rm -f $(CHECKS_DIR)/clock_report/$(level)_$(corner)/summary.tsv; \
	  echo "clock report $(level) $(corner)"; \
	  $(CHECK_KIT) CORNER=$(corner) LEVEL=$(level) $(call CLOCK_LEVEL_$(level),$(corner)) \
	    REPORT_DIR=$(CHECKS_DIR)/clock_report/$(level)_$(corner) \
	    timeout $(CHECK_TIMEOUT) $(PNR) -log $(CHECKS_DIR)/clock_report/$(level)_$(corner).log \
	    scripts/clock_report.tcl > /dev/null 2>&1 || tail -3 $(CHECKS_DIR)/clock_report/$(level)_$(corner).log;))
	python3 scripts/summarize_checks.py clock-report $(CHECKS_DIR)/clock_report \
	  $(foreach level,$(CLOCK_LEVELS),$(foreach corner,$(CHECK_CORNERS),$(level)_$(corner)))

# Targets that the sign-off command does not measure; every one runs, then any miss fails
checks:
	@status=0; \
	python3 scripts/check_targets.py slvt --partition $(CHECK_PARTITION)/final.v --top $(CHECK_TOP)/final.v || status=1; \
	python3 scripts/check_targets.py aspect --partition-def $(CHECK_PARTITION)/final.def || status=1; \
	python3 scripts/check_targets.py channels --top-def $(CHECK_TOP)/final.def --partition-lef $(CHECK_PARTITION)/psb_partition.lef || status=1; \
	python3 scripts/check_targets.py chains --partition $(CHECK_PARTITION)/final.v || status=1; \
	python3 scripts/check_targets.py chains --partition $(CHECK_PARTITION)/final.v --top $(CHECK_TOP)/final.v || status=1; \
	python3 scripts/check_targets.py sources --config signoff/laumontite_psb.toml --floorplan $(BUILD)/laumontite_psb/power_sources.toml || status=1; \
	test $$status -eq 0 && echo "checks: PASS" || { echo "checks: FAIL"; exit 1; }

# Scan shift through every chain: the partition alone, then the whole design
scan-sim: scan-sim-partition scan-sim-top

scan-sim-partition:
	python3 scripts/scan_sim.py --partition $(CHECK_PARTITION)/final.v --models tb/models/fakeram_256x128.sv \
	  --kit $(KIT_DIR) --work $(CHECKS_DIR)/scan_sim/psb_partition --jobs $(CHECK_THREADS) --timeout $(CHECK_TIMEOUT)

scan-sim-top:
	python3 scripts/scan_sim.py --partition $(CHECK_PARTITION)/final.v --top $(CHECK_TOP)/final.v \
	  --models tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv \
	  --kit $(KIT_DIR) --work $(CHECKS_DIR)/scan_sim/laumontite_psb --jobs $(CHECK_THREADS) --timeout $(CHECK_TIMEOUT)
