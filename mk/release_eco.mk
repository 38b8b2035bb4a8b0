# Functional ECO on the released layouts. The released stages stay as they are;
# the ECO reads their final databases and writes to folders of its own.
include flow/settings.mk

ECO_BUILD ?= $(BUILD)/eco
ECO_PARTITION_RESULTS ?= $(BUILD)/psb_partition_eco
ECO_TOP_RESULTS ?= $(BUILD)/laumontite_psb_eco
ECO_PARTITION_RTL = $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(PARTITION_RTL))

ECO_CELL_LEFS = $(foreach vt,$(CELL_VTS),$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(KIT_DIR)/lef/fakeram_256x128.lef
ECO_CELL_LIBERTY = $(foreach flavor,RVT LVT SLVT,$(foreach family,AO_$(flavor)_SS_nldm_211120.lib.gz INVBUF_$(flavor)_SS_nldm_220122.lib.gz \
  OA_$(flavor)_SS_nldm_211120.lib.gz SIMPLE_$(flavor)_SS_nldm_211120.lib.gz SEQ_$(flavor)_SS_nldm_220123.lib,$(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(family)))

ECO_PARTITION_ENV = $(LAYOUT_ENV) RESULTS_DIR=$(ECO_PARTITION_RESULTS) NETLIST=$(ECO_PARTITION_RESULTS)/synth.v \
  RELEASED_DB=$(PARTITION_RESULTS)/final.odb

.PHONY: eco eco-partition eco-partition-views eco-partition-gds
eco: eco-partition eco-top
eco-partition: $(ECO_PARTITION_RESULTS)/final.gds eco-partition-views
eco-partition-views: $(ECO_PARTITION_RESULTS)/psb_partition.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_PARTITION_RESULTS)/psb_partition_$(corner).lib)
eco-partition-gds: $(ECO_PARTITION_RESULTS)/final.gds

# Patch: the endpoints whose cones differ between the two syntheses, and the gates to build
ECO_PATCH_INPUTS = $(PARTITION_RESULTS)/synth.v $(PARTITION_RESULTS)/final.v $(PARTITION_RESULTS)/final.def \
  $(ECO_PARTITION_RESULTS)/synth.v scripts/eco_patch.py

$(ECO_PARTITION_RESULTS)/patch.inputs: export STAMP_EXTRA = $(KIT_DIR) $(CELL_VTS)
$(ECO_PARTITION_RESULTS)/patch.inputs: $(ECO_PATCH_INPUTS) FORCE
	$(call content_stamp,$(ECO_PATCH_INPUTS))

$(ECO_PARTITION_RESULTS)/patch.tcl: $(ECO_PARTITION_RESULTS)/patch.inputs
	@mkdir -p $(ECO_PARTITION_RESULTS)/reports
	python3 scripts/eco_patch.py --released $(PARTITION_RESULTS)/synth.v --patched $(ECO_PARTITION_RESULTS)/synth.v \
	  --database $(PARTITION_RESULTS)/final.v --def $(PARTITION_RESULTS)/final.def \
	  $(foreach lef,$(ECO_CELL_LEFS),--lef $(lef)) $(foreach lib,$(ECO_CELL_LIBERTY),--liberty $(lib)) \
	  --tcl $@ --report $(ECO_PARTITION_RESULTS)/reports/patch.rpt

# First round: the patch in the released routed database, new cells placed and their nets routed
ECO_FUNCTION_INPUTS = $(PARTITION_RESULTS)/final.odb $(ECO_PARTITION_RESULTS)/patch.tcl $(PARTITION_SDC) $(STAGE_SCRIPTS) \
  flow/common/eco.tcl flow/common/function_eco.tcl flow/psb_partition/function_eco.tcl

$(ECO_PARTITION_RESULTS)/function.inputs: export STAMP_EXTRA = $(foreach name,$(LAYOUT_SETTINGS) $(CLOCK_SETTINGS),$(name)=$($(name))) $(PNR_VERSION)
$(ECO_PARTITION_RESULTS)/function.inputs: $(ECO_FUNCTION_INPUTS) FORCE
	$(call content_stamp,$(ECO_FUNCTION_INPUTS))

$(ECO_PARTITION_RESULTS)/1_function.odb: $(ECO_PARTITION_RESULTS)/function.inputs
	@mkdir -p $(ECO_PARTITION_RESULTS)/logs $(ECO_PARTITION_RESULTS)/reports
	$(ECO_PARTITION_ENV) CORNERS='$(REPAIR_CORNERS)' $(PARTITION_PNR) -log $(ECO_PARTITION_RESULTS)/logs/1_function.log \
	  flow/psb_partition/function_eco.tcl

# Second round: fixes around the patch, fill, final database
ECO_FINISH_INPUTS = $(ECO_PARTITION_RESULTS)/1_function.odb $(PARTITION_SDC) $(STAGE_SCRIPTS) \
  flow/common/eco.tcl flow/common/function_eco.tcl flow/psb_partition/function_eco_finish.tcl

$(ECO_PARTITION_RESULTS)/finish.inputs: export STAMP_EXTRA = $(foreach name,$(LAYOUT_SETTINGS) $(CLOCK_SETTINGS) $(FINISH_SETTINGS),$(name)=$($(name))) $(PNR_VERSION)
$(ECO_PARTITION_RESULTS)/finish.inputs: $(ECO_FINISH_INPUTS) FORCE
	$(call content_stamp,$(ECO_FINISH_INPUTS))

$(ECO_PARTITION_RESULTS)/final.odb: $(ECO_PARTITION_RESULTS)/finish.inputs
	$(ECO_PARTITION_ENV) CORNERS='$(REPAIR_CORNERS)' $(PARTITION_PNR) -log $(ECO_PARTITION_RESULTS)/logs/2_fix.log \
	  flow/psb_partition/function_eco_finish.tcl

$(ECO_PARTITION_RESULTS)/final.def $(ECO_PARTITION_RESULTS)/final.v: $(ECO_PARTITION_RESULTS)/final.odb ;

# GDS and views as for the released partition
ECO_GDS_INPUTS = $(ECO_PARTITION_RESULTS)/final.def scripts/stream_gds.py

$(ECO_PARTITION_RESULTS)/gds.inputs: export STAMP_EXTRA = $(KIT_DIR) $(CELL_VTS)
$(ECO_PARTITION_RESULTS)/gds.inputs: $(ECO_GDS_INPUTS) FORCE
	$(call content_stamp,$(ECO_GDS_INPUTS))

$(ECO_PARTITION_RESULTS)/final.gds: $(ECO_PARTITION_RESULTS)/gds.inputs
	$${PYTHON_EXE:-python3} scripts/stream_gds.py --def $(ECO_PARTITION_RESULTS)/final.def --tech $(KIT_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(PARTITION_LEFS),--lef $(lef)) $(foreach vt,$(CELL_VTS),--gds $(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --allow-empty fakeram_256x128 --output $@

ECO_VIEWS_INPUTS = $(ECO_PARTITION_RESULTS)/final.odb $(PARTITION_SDC) $(STAGE_SCRIPTS) flow/psb_partition/views.tcl

$(ECO_PARTITION_RESULTS)/views.inputs: export STAMP_EXTRA = $(foreach name,$(LAYOUT_SETTINGS) $(FINISH_SETTINGS),$(name)=$($(name))) $(PNR_VERSION)
$(ECO_PARTITION_RESULTS)/views.inputs: $(ECO_VIEWS_INPUTS) FORCE
	$(call content_stamp,$(ECO_VIEWS_INPUTS))

$(ECO_PARTITION_RESULTS)/psb_partition_views.sdc: $(ECO_PARTITION_RESULTS)/views.inputs
	grep -v set_driving_cell $(PARTITION_SDC) > $@

# One corner a session, so that each view carries its own corner's delays
$(ECO_PARTITION_RESULTS)/psb_partition_%.lib: $(ECO_PARTITION_RESULTS)/psb_partition_views.sdc
	$(ECO_PARTITION_ENV) CORNERS='$*' VIEWS_SDC=$< $(PARTITION_PNR) -log $(ECO_PARTITION_RESULTS)/logs/7_views_$*.log flow/psb_partition/views.tcl

$(ECO_PARTITION_RESULTS)/psb_partition.lef: $(ECO_PARTITION_RESULTS)/psb_partition_slow.lib ;

# The ECO's LEF must equal the released one, since the top keeps its pins and routes
$(ECO_PARTITION_RESULTS)/lef.diff: $(ECO_PARTITION_RESULTS)/psb_partition.lef $(PARTITION_RESULTS)/psb_partition.lef
	diff $(PARTITION_RESULTS)/psb_partition.lef $< > $@.tmp || { cat $@.tmp | head -20; echo "the ECO changed the partition's LEF"; exit 1; }
	mv $@.tmp $@
	@echo "partition LEF: the ECO's equals the released one"

# Top: the released routed database with the partition's new views, fixed only
# where those views call for it. The released top stages are not reached from here.
ECO_TOP_VIEWS = $(ECO_PARTITION_RESULTS)/psb_partition.lef $(foreach corner,$(TOP_REPAIR_CORNERS),$(ECO_PARTITION_RESULTS)/psb_partition_$(corner).lib)
ECO_TOP_INPUTS = $(TOP_RESULTS)/final.odb $(ECO_TOP_VIEWS) $(TOP_SDC) $(TOP_STAGE_SCRIPTS) flow/common/eco.tcl \
  flow/common/function_eco.tcl flow/laumontite_psb/function_eco.tcl
ECO_TOP_ENV = $(TOP_ENV) FILL_CELLS='$(FILL_CELLS)' RESULTS_DIR=$(ECO_TOP_RESULTS) RELEASED_DB=$(TOP_RESULTS)/final.odb \
  PARTITION_LEF=$(ECO_PARTITION_RESULTS)/psb_partition.lef PARTITION_LIBERTY=$(ECO_PARTITION_RESULTS)/psb_partition_slow.lib

.PHONY: eco-top
eco-top: $(ECO_TOP_RESULTS)/final.gds $(ECO_PARTITION_RESULTS)/lef.diff

$(ECO_TOP_RESULTS)/final.inputs: export STAMP_EXTRA = $(foreach name,$(TOP_SETTINGS) $(TOP_CLOCK_SETTINGS) FILL_CELLS,$(name)=$($(name))) $(PNR_VERSION) $(PNR_HOOKS)
$(ECO_TOP_RESULTS)/final.inputs: $(ECO_TOP_INPUTS) FORCE
	$(call content_stamp,$(ECO_TOP_INPUTS))

$(ECO_TOP_RESULTS)/final.odb: private THREADS = 4
$(ECO_TOP_RESULTS)/final.odb: $(ECO_TOP_RESULTS)/final.inputs
	@mkdir -p $(ECO_TOP_RESULTS)/logs $(ECO_TOP_RESULTS)/reports
	$(ECO_TOP_ENV) CORNERS='$(TOP_REPAIR_CORNERS)' $(TOP_PNR) -log $(ECO_TOP_RESULTS)/logs/1_views.log flow/laumontite_psb/function_eco.tcl

$(ECO_TOP_RESULTS)/final.def $(ECO_TOP_RESULTS)/final.v $(ECO_TOP_RESULTS)/final.spef: $(ECO_TOP_RESULTS)/final.odb ;

# GDS merge with the ECO partition's GDS
ECO_TOP_LEFS = $(filter-out $(abspath $(TOP_PARTITION_LEF)),$(TOP_LEFS)) $(abspath $(ECO_PARTITION_RESULTS)/psb_partition.lef)
ECO_TOP_GDS_INPUTS = $(ECO_TOP_RESULTS)/final.def $(ECO_PARTITION_RESULTS)/final.gds scripts/stream_gds.py

$(ECO_TOP_RESULTS)/gds.inputs: export STAMP_EXTRA = $(KIT_DIR) $(CELL_VTS)
$(ECO_TOP_RESULTS)/gds.inputs: $(ECO_TOP_GDS_INPUTS) FORCE
	$(call content_stamp,$(ECO_TOP_GDS_INPUTS))

$(ECO_TOP_RESULTS)/final.gds: $(ECO_TOP_RESULTS)/gds.inputs
	$${PYTHON_EXE:-python3} scripts/stream_gds.py --def $(ECO_TOP_RESULTS)/final.def --tech $(KIT_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(ECO_TOP_LEFS),--lef $(lef)) $(foreach vt,$(CELL_VTS),--gds $(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --gds $(abspath $(ECO_PARTITION_RESULTS)/final.gds) --allow-empty fakeram_256x64 --allow-empty fakeram_256x128 --output $@

# The ECO top's own views, each corner in a session of its own, and the parasitics
# that come with the views and the final databases
ECO_TOP_VIEWS_INPUTS = $(ECO_TOP_RESULTS)/final.odb constraints/laumontite_psb_func.sdc flow/common/stages.tcl \
  flow/common/extract.tcl flow/laumontite_psb/views.tcl \
  $(foreach corner,$(VIEW_CORNERS),$(ECO_PARTITION_RESULTS)/psb_partition_$(corner).lib)

$(ECO_TOP_RESULTS)/views.inputs: $(ECO_TOP_VIEWS_INPUTS) FORCE
	$(call content_stamp,$(ECO_TOP_VIEWS_INPUTS))

$(ECO_TOP_RESULTS)/laumontite_psb_views.sdc: $(ECO_TOP_RESULTS)/views.inputs
	grep -v set_driving_cell constraints/laumontite_psb_func.sdc > $@

$(ECO_TOP_RESULTS)/laumontite_psb_%.lib: $(ECO_TOP_RESULTS)/laumontite_psb_views.sdc
	$(ECO_TOP_ENV) CORNERS='$*' PARTITION_LIBERTY=$(ECO_PARTITION_RESULTS)/psb_partition_$*.lib VIEWS_SDC=$< \
	  $(TOP_PNR) -log $(ECO_TOP_RESULTS)/logs/7_views_$*.log flow/laumontite_psb/views.tcl

$(ECO_TOP_RESULTS)/laumontite_psb.lef: $(ECO_TOP_RESULTS)/laumontite_psb_slow.lib ;
$(ECO_PARTITION_RESULTS)/psb_partition_%.spef: $(ECO_PARTITION_RESULTS)/psb_partition_%.lib ;
$(ECO_TOP_RESULTS)/laumontite_psb_%.spef: $(ECO_TOP_RESULTS)/final.odb ;

# Picture of the ECO on the partition: the cells it added and removed
.PHONY: image-eco
image-eco: $(ECO_PARTITION_RESULTS)/final.def
	python3 scripts/eco_picture.py --start $(PARTITION_RESULTS)/final.def --final $< \
	  --changes $(ECO_PARTITION_RESULTS)/reports/1_function_changes.rpt $(ECO_PARTITION_RESULTS)/reports/2_fix_changes.rpt \
	  --output $(ECO_PARTITION_RESULTS)/eco.svg
	convert $(ECO_PARTITION_RESULTS)/eco.svg -resize 900x -colors 32 \
	  -set comment "Generated by make image-eco from the ECO partition" PNG8:doc/images/psb_partition_eco.png
