# Hand-off to chip integration, and the whole sign-off from a clean checkout

HANDOFF = $(BUILD)/handoff
HANDOFF_RUN ?= unnamed
HANDOFF_RELEASE = Release 1.4: the APB register file holds its answer through a core reset and samples the held words after the request settles, in a new layout of the top.
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_THREADS = 2
HANDOFF_CHECK_CORNER = slow
TOP_RESULTS ?= $(BUILD)/laumontite_psb
PARTITION_RESULTS ?= $(BUILD)/psb_partition
TOP_VIEWS_INPUTS = $(TOP_RESULTS)/final.odb constraints/laumontite_psb_func.sdc flow/common/stages.tcl flow/common/extract.tcl flow/laumontite_psb/views.tcl \
  $(foreach corner,$(HANDOFF_CORNERS),$(PARTITION_RESULTS)/psb_partition_$(corner).lib)

# Views, each corner in a session of its own, from constraints without driving cells
$(TOP_RESULTS)/views.inputs: $(TOP_VIEWS_INPUTS) FORCE
	$(call content_stamp,$(TOP_VIEWS_INPUTS))

$(TOP_RESULTS)/laumontite_psb_views.sdc: $(TOP_RESULTS)/views.inputs
	grep -v set_driving_cell constraints/laumontite_psb_func.sdc > $@

$(TOP_RESULTS)/laumontite_psb_%.lib: $(TOP_RESULTS)/laumontite_psb_views.sdc
	$(TOP_ENV) CORNERS='$*' PARTITION_LIBERTY=$(PARTITION_RESULTS)/psb_partition_$*.lib VIEWS_SDC=$< \
	  $(TOP_PNR) -log $(TOP_RESULTS)/logs/7_views_$*.log flow/laumontite_psb/views.tcl

$(TOP_RESULTS)/laumontite_psb.lef: $(TOP_RESULTS)/laumontite_psb_slow.lib ;

# Parasitics come with the partition's views and with the top's final database
$(PARTITION_RESULTS)/psb_partition_%.spef: $(PARTITION_RESULTS)/psb_partition_%.lib ;
$(TOP_RESULTS)/laumontite_psb_%.spef: $(TOP_RESULTS)/final.odb ;

handoff_copy = @mkdir -p $(@D) && cp $< $@ && echo "hand-off: $@"

# One level's hand-off: $(1) the level, $(2) its layout results, $(3) the files
# that its constraints are resolved from, $(4) the router's extra settings,
# $(5) the netlists that its scan chains run through, $(6) the Liberty that
# stands for its partitions, $(7) the hand-off folder
define handoff_level
HANDOFF_FILES += $$(foreach suffix,.odb .gds .lef .v \
    $$(foreach corner,$$(HANDOFF_CORNERS),_$$(corner).lib _$$(corner).spef) \
    $$(foreach mode,$$(HANDOFF_MODES),_$$(mode).sdc _$$(mode)_budgets.sdc),$(7)/$(1)/$(1)$$(suffix)) \
  $(7)/$(1)/budgets.csv $(7)/$(1)/scan_chains.csv $(7)/$(1)/sdc_check.txt

# Views as the layout wrote them
$(7)/$(1)/$(1).odb: $(2)/final.odb ; $$(handoff_copy)
$(7)/$(1)/$(1).gds: $(2)/final.gds ; $$(handoff_copy)
$(7)/$(1)/$(1).v: $(2)/final.v ; $$(handoff_copy)
$(7)/$(1)/$(1).lef: $(2)/$(1).lef ; $$(handoff_copy)
$$(foreach corner,$$(HANDOFF_CORNERS),$(7)/$(1)/$(1)_$$(corner).lib): $(7)/$(1)/%: $(2)/% ; $$(handoff_copy)
$$(foreach corner,$$(HANDOFF_CORNERS),$(7)/$(1)/$(1)_$$(corner).spef): $(7)/$(1)/%: $(2)/% ; $$(handoff_copy)

# Constraints of each mode with the mean clock arrival resolved on the final
# layout, every corner loaded; the router also writes them back whole, for the budgets
$(2)/handoff_%.inputs: export STAMP_EXTRA = $$(PNR_VERSION) $$(KIT_DIR) $$(CELL_VTS) $$(HANDOFF_CORNERS)

$$(foreach mode,$$(HANDOFF_MODES),$(2)/handoff_$$(mode).inputs): $(2)/handoff_%.inputs: $(3) constraints/$(1)_%.sdc FORCE
	$$(call content_stamp,$(3) constraints/$(1)_$$*.sdc)

# Private, so that no layout stage reached from here takes the setting, which its stamp holds
$$(foreach mode,$$(HANDOFF_MODES),$(2)/handoff_$$(mode).sdc): private THREADS = $$(HANDOFF_THREADS)
$$(foreach mode,$$(HANDOFF_MODES),$(2)/handoff_$$(mode).sdc): $(2)/handoff_%.sdc: $(2)/handoff_%.inputs
	@mkdir -p $(2)/logs
	KIT_DIR=$$(KIT_DIR) CELL_VTS='$$(CELL_VTS)' CORNERS='$$(HANDOFF_CORNERS)' RESULTS_DIR=$(2) $(4) \
	  SDC_FILE=constraints/$(1)_$$*.sdc HANDOFF_SDC=$$@ FLAT_SDC=$(2)/handoff_$$*_flat.sdc \
	  $$(PNR) -log $(2)/logs/8_handoff_$$*.log flow/$(1)/handoff_sdc.tcl > /dev/null \
	  || { tail -5 $(2)/logs/8_handoff_$$*.log; rm -f $$@; exit 1; }

$(2)/handoff_%_flat.sdc: $(2)/handoff_%.sdc ;

$$(foreach mode,$$(HANDOFF_MODES),$(7)/$(1)/$(1)_$$(mode).sdc): $(7)/$(1)/$(1)_%.sdc: $(2)/handoff_%.sdc
	$$(handoff_copy)

# Port budgets of both modes, as a table and as SDC
$(2)/budgets.inputs: $(2)/final.v $$(foreach mode,$$(HANDOFF_MODES),$(2)/handoff_$$(mode)_flat.sdc) \
  scripts/budgets.py scripts/netlist.py FORCE
	$$(call content_stamp,$$(filter-out FORCE,$$^))

$(7)/$(1)/budgets.csv $$(foreach mode,$$(HANDOFF_MODES),$(7)/$(1)/$(1)_$$(mode)_budgets.sdc) &: $(2)/budgets.inputs
	@mkdir -p $(7)/$(1)
	python3 scripts/budgets.py --level $(1) --netlist $(2)/final.v \
	  $$(foreach mode,$$(HANDOFF_MODES),--mode $$(mode)=$(2)/handoff_$$(mode)_flat.sdc) \
	  --csv $(7)/$(1)/budgets.csv --sdc-dir $(7)/$(1)

# Scan chains traced from the final netlists
$(2)/scan.inputs: $(5) scripts/scan_chains.py scripts/check_targets.py scripts/netlist.py FORCE
	$$(call content_stamp,$$(filter-out FORCE,$$^))

$(7)/$(1)/scan_chains.csv: $(2)/scan.inputs
	@mkdir -p $$(@D)
	python3 scripts/scan_chains.py --partition $$(firstword $(5)) $$(addprefix --top ,$$(word 2,$(5))) \
	  --limit $$(SCAN_CHAIN_MAX) --csv $$@ || { rm -f $$@; exit 1; }

# Every SDC of the hand-off read by the timer alone against the hand-off netlist
# and Liberty; any message while reading fails
HANDOFF_SDC_$(1) = $$(foreach mode,$$(HANDOFF_MODES),$(1)_$$(mode) $(1)_$$(mode)_budgets)

$$(foreach name,$$(HANDOFF_SDC_$(1)),$(2)/sdc_check_$$(name).inputs): $(2)/sdc_check_%.inputs: $(7)/$(1)/%.sdc \
  $(7)/$(1)/$(1).v $(6) scripts/check_handoff_sdc.tcl FORCE
	$$(call content_stamp,$$(filter-out FORCE,$$^))

$$(foreach name,$$(HANDOFF_SDC_$(1)),$(2)/sdc_check_$$(name).txt): $(2)/sdc_check_%.txt: $(2)/sdc_check_%.inputs
	@mkdir -p $(2)/logs
	KIT_DIR=$$(KIT_DIR) CELL_VTS='$$(CELL_VTS)' CORNER=$$(HANDOFF_CHECK_CORNER) DESIGN_TOP=$(1) \
	  NETLISTS=$(7)/$(1)/$(1).v BLOCK_LIBERTY=$$(strip $(6)) SDC_FILE=$(7)/$(1)/$$*.sdc \
	  sta -no_init -no_splash -exit scripts/check_handoff_sdc.tcl > $(2)/logs/9_sdc_check_$$*.log 2>&1 \
	  || { grep -A20 '^FAIL' $(2)/logs/9_sdc_check_$$*.log || tail -3 $(2)/logs/9_sdc_check_$$*.log; exit 1; }
	grep -q '^PASS ' $(2)/logs/9_sdc_check_$$*.log
	grep -E '^(PASS |check_setup: )' $(2)/logs/9_sdc_check_$$*.log > $$@

$(7)/$(1)/sdc_check.txt: $$(foreach name,$$(HANDOFF_SDC_$(1)),$(2)/sdc_check_$$(name).txt)
	cat $$^ > $$@
endef

# The partition first: the top's check reads its Liberty from the hand-off
define handoff_release
$(eval $(call handoff_level,psb_partition,$(1),\
  $(1)/final.odb $(foreach corner,$(HANDOFF_CORNERS),$(1)/psb_partition_$(corner).spef) \
  flow/common/read_kit.tcl flow/psb_partition/handoff_sdc.tcl scripts/resolve_sdc.tcl,,\
  $(1)/final.v,,$(3)))
$(eval $(call handoff_level,laumontite_psb,$(2),\
  $(2)/final.odb $(foreach corner,$(HANDOFF_CORNERS),$(2)/laumontite_psb_$(corner).spef) \
  $(1)/psb_partition.lef $(foreach corner,$(HANDOFF_CORNERS),$(1)/psb_partition_$(corner).lib) \
  flow/common/read_kit.tcl flow/laumontite_psb/read_partition.tcl flow/laumontite_psb/handoff_sdc.tcl scripts/resolve_sdc.tcl,\
  PARTITION_LEF=$(1)/psb_partition.lef PARTITION_LIBERTY=$(1)/psb_partition_slow.lib,\
  $(1)/final.v $(2)/final.v,\
  $(3)/psb_partition/psb_partition_$(HANDOFF_CHECK_CORNER).lib,$(3)))
endef

$(eval $(call handoff_release,$(PARTITION_RESULTS),$(TOP_RESULTS),$(HANDOFF)))

# Both LEF files must stay release 1.2.1's, whose pins the pin files hold
RELEASED_LEF_DIGESTS = runs/release_1.2_handoff.digests
.PHONY: check-lef
check-lef: $(HANDOFF)/psb_partition/psb_partition.lef $(HANDOFF)/laumontite_psb/laumontite_psb.lef
	python3 scripts/handoff_digest.py --handoff $(HANDOFF) --compare $(RELEASED_LEF_DIGESTS) \
	  --files psb_partition/psb_partition.lef laumontite_psb/laumontite_psb.lef

# The run's flat timing and clock report, from the project's own check sessions.
# They are run again whenever a netlist, parasitics, view, constraint or script
# that they read has changed; a failing verdict is recorded, not fatal here.
HANDOFF_FLAT_SESSIONS = $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(mode)_$(corner)))
HANDOFF_CLOCK_SESSIONS = $(foreach level,$(CLOCK_LEVELS),$(foreach corner,$(CHECK_CORNERS),$(level)_$(corner)))
HANDOFF_FLAT_SUMMARIES = $(foreach session,$(HANDOFF_FLAT_SESSIONS),$(CHECKS_DIR)/flat_timing/$(session)/summary.tsv)
HANDOFF_CLOCK_SUMMARIES = $(foreach session,$(HANDOFF_CLOCK_SESSIONS),$(CHECKS_DIR)/clock_report/$(session)/summary.tsv)
HANDOFF_CHECKED = $(CHECK_PARTITION)/final.v $(CHECK_TOP)/final.v \
  $(foreach corner,$(CHECK_CORNERS),$(call partition_spef,$(corner)) $(call top_spef,$(corner)) \
    $(CHECK_PARTITION)/psb_partition_$(corner).lib) \
  $(foreach mode,$(CHECK_MODES),constraints/laumontite_psb_$(mode).sdc) constraints/psb_partition_func.sdc \
  scripts/read_design.tcl scripts/flat_timing.tcl scripts/clock_report.tcl $(filter %.tcl,$(subst =, ,$(FLAT_TIMING_HOOKS)))

$(CHECKS_DIR)/handoff.inputs: export STAMP_EXTRA = $(PNR_VERSION) $(KIT_DIR) $(CELL_VTS)

$(CHECKS_DIR)/handoff.inputs: $(HANDOFF_CHECKED) FORCE
	$(call content_stamp,$(HANDOFF_CHECKED))

$(HANDOFF_FLAT_SUMMARIES) $(HANDOFF_CLOCK_SUMMARIES) &: $(CHECKS_DIR)/handoff.inputs
	-make --no-print-directory flat-timing
	-make --no-print-directory clock-report

HANDOFF_FILES += $(HANDOFF)/reports/flat_timing.txt $(HANDOFF)/reports/clock_report.txt

$(HANDOFF)/reports/flat_timing.txt: $(HANDOFF_FLAT_SUMMARIES)
	@mkdir -p $(@D)/flat_timing
	$(foreach session,$(HANDOFF_FLAT_SESSIONS),cp $(CHECKS_DIR)/flat_timing/$(session)/summary.tsv $(@D)/flat_timing/$(session).tsv &&) true
	python3 scripts/summarize_checks.py flat-timing $(CHECKS_DIR)/flat_timing $(HANDOFF_FLAT_SESSIONS) > $@.new; \
	  grep -qE '^flat timing: (PASS|FAIL)$$' $@.new && mv $@.new $@

$(HANDOFF)/reports/clock_report.txt: $(HANDOFF_CLOCK_SUMMARIES)
	@mkdir -p $(@D)/clock_report
	$(foreach session,$(HANDOFF_CLOCK_SESSIONS),cp $(CHECKS_DIR)/clock_report/$(session)/summary.tsv $(@D)/clock_report/$(session).tsv && \
	  cp $(CHECKS_DIR)/clock_report/$(session)/arrivals.tsv $(@D)/clock_report/$(session)_arrivals.tsv &&) true
	python3 scripts/summarize_checks.py clock-report $(CHECKS_DIR)/clock_report $(HANDOFF_CLOCK_SESSIONS) > $@.new; \
	  grep -qE '^clock report: (PASS|FAIL)$$' $@.new && mv $@.new $@

# Manifest: commit, run, the tools' versions asked now, contents, how each file
# was made, the checks, and which figures are estimates
$(HANDOFF)/MANIFEST.txt: $(HANDOFF_FILES) FORCE
	@{ $(TOOL_VERSION_QUERY) && \
	  version=$$(openroad -version) && echo "extraction: OpenROAD $$version" && \
	  version=$$(sta -version) && echo "constraint check: OpenSTA $$version" && \
	  version=$$(klayout -v) && echo "GDS merge: $$version" && \
	  version=$$(signoff --version) && echo "sign-off: $$version" && \
	  version=$$(python3 --version) && echo "scripts: $$version"; } > $(HANDOFF)/versions.txt
	python3 scripts/handoff_manifest.py --handoff $(HANDOFF) --run '$(HANDOFF_RUN)' --versions $(HANDOFF)/versions.txt \
	  --release '$(HANDOFF_RELEASE)'
	@rm -f $(HANDOFF)/versions.txt

.PHONY: handoff signoff
handoff: $(HANDOFF)/MANIFEST.txt
	@echo "hand-off in $(HANDOFF)"

# Both levels from a clean checkout, the hand-off, then the sign-off command on
# each level (partition first, since the top's levels check needs its run) and
# the project's own checks. Every step runs, and the target fails if any of them
# failed. The checks are called as plain make, not $(MAKE), so that make -n shows
# this recipe without running it. SIGNOFF_JOBS sets the command's cores;
# SIGNOFF_FLAGS may add --record or --release. The partition's IR fed only under
# the top's M7 straps (DR-10) runs on its own.
SIGNOFF_JOBS ?= 12
SIGNOFF_FLAGS ?=
signoff: handoff
	@failed=0; \
	make --no-print-directory check-lef || failed=1; \
	signoff run signoff/psb_partition.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed=1; \
	signoff run signoff/psb_partition_feed.toml --only ir -j $(SIGNOFF_JOBS) || failed=1; \
	signoff run signoff/laumontite_psb.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed=1; \
	for check in flat-timing clock-report checks scan-sim xprop; do \
	  make --no-print-directory $$check || failed=1; \
	done; \
	test $$failed -eq 0
