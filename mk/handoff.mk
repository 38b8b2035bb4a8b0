# Hand-off views of the top, and the whole sign-off from a clean checkout

HANDOFF = $(BUILD)/handoff
TOP_RESULTS ?= $(BUILD)/laumontite_psb
PARTITION_RESULTS ?= $(BUILD)/psb_partition
TOP_VIEWS_INPUTS = $(TOP_RESULTS)/final.odb constraints/laumontite_psb_func.sdc flow/laumontite_psb/views.tcl

# Views, each corner in a session of its own, from constraints without driving cells
$(TOP_RESULTS)/views.inputs: $(TOP_VIEWS_INPUTS) FORCE
	$(call content_stamp,$(TOP_VIEWS_INPUTS))

$(TOP_RESULTS)/laumontite_psb_views.sdc: $(TOP_RESULTS)/views.inputs
	grep -v set_driving_cell constraints/laumontite_psb_func.sdc > $@

$(TOP_RESULTS)/laumontite_psb_%.lib: $(TOP_RESULTS)/laumontite_psb_views.sdc
	$(TOP_ENV) CORNERS='$*' PARTITION_LIBERTY=$(PARTITION_RESULTS)/psb_partition_$*.lib VIEWS_SDC=$< \
	  $(TOP_PNR) -log $(TOP_RESULTS)/logs/7_views_$*.log flow/laumontite_psb/views.tcl

$(TOP_RESULTS)/laumontite_psb.lef: $(TOP_RESULTS)/laumontite_psb_slow.lib ;

.PHONY: handoff signoff
# The partition comes first: the top reads its views but does not build them
handoff: $(PARTITION_RESULTS)/final.gds $(PARTITION_RESULTS)/psb_partition.lef \
  $(foreach corner,slow typical fast,$(PARTITION_RESULTS)/psb_partition_$(corner).lib) \
  $(TOP_RESULTS)/final.gds $(TOP_RESULTS)/laumontite_psb.lef \
  $(foreach corner,slow typical fast,$(TOP_RESULTS)/laumontite_psb_$(corner).lib)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/laumontite_psb $(HANDOFF)/psb_partition
	cp $(TOP_RESULTS)/final.gds $(HANDOFF)/laumontite_psb/laumontite_psb.gds
	cp $(TOP_RESULTS)/final.v $(HANDOFF)/laumontite_psb/laumontite_psb.v
	cp $(TOP_RESULTS)/final.odb $(HANDOFF)/laumontite_psb/laumontite_psb.odb
	cp $(TOP_RESULTS)/laumontite_psb.lef $(TOP_RESULTS)/laumontite_psb_*.lib $(HANDOFF)/laumontite_psb/
	cp $(TOP_RESULTS)/laumontite_psb_*.spef $(HANDOFF)/laumontite_psb/
	cp constraints/laumontite_psb_func.sdc constraints/laumontite_psb_shift.sdc $(HANDOFF)/laumontite_psb/
	cp $(PARTITION_RESULTS)/final.gds $(HANDOFF)/psb_partition/psb_partition.gds
	cp $(PARTITION_RESULTS)/final.v $(HANDOFF)/psb_partition/psb_partition.v
	cp $(PARTITION_RESULTS)/final.odb $(HANDOFF)/psb_partition/psb_partition.odb
	cp $(PARTITION_RESULTS)/psb_partition.lef $(PARTITION_RESULTS)/psb_partition_*.lib $(PARTITION_RESULTS)/psb_partition_*.spef $(HANDOFF)/psb_partition/
	cp constraints/psb_partition_func.sdc constraints/psb_partition_shift.sdc $(HANDOFF)/psb_partition/
	@echo "hand-off views in $(HANDOFF)"

# Both levels to GDS, the sign-off command on each (partition first, since the
# top's levels check needs its run), then the project's own checks. Every step
# runs, and the target fails if any of them failed.
# SIGNOFF_JOBS sets the command's cores; SIGNOFF_FLAGS may add --record. The
# partition's IR fed only under the top's M7 straps (DR-10) runs on its own.
SIGNOFF_JOBS ?= 12
SIGNOFF_FLAGS ?=
signoff: handoff
	@failed=0; \
	signoff run signoff/psb_partition.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed=1; \
	signoff run signoff/psb_partition_feed.toml --only ir -j $(SIGNOFF_JOBS) || failed=1; \
	signoff run signoff/laumontite_psb.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed=1; \
	for check in flat-timing clock-report checks scan-sim xprop; do \
	  $(MAKE) $$check || failed=1; \
	done; \
	test $$failed -eq 0
