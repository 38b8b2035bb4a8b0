# Partition layout: floorplan and placement
include flow/settings.mk

PARTITION_RESULTS ?= $(BUILD)/psb_partition
PARTITION_NETLIST ?= $(PARTITION_RESULTS)/synth.v
PARTITION_SDC ?= constraints/psb_partition_func.sdc
PARTITION_PIN_FILE = pins/psb_partition.csv
PARTITION_CORES = 4-11
PARTITION_PNR = taskset -c $(PARTITION_CORES) $(PNR)

LAYOUT_SETTINGS = KIT_DIR CELL_VTS DONT_USE_CELLS CORNERS THREADS \
  CORE_UTILIZATION CORE_ASPECT DIE_MARGIN EAST_COLUMN SOUTH_BAND MIDDLE_BAND OUTER_BAND LOGIC_BLOCK PIN_GAP MACRO_HALO \
  PIN_LAYERS TAP_DISTANCE \
  RAIL_WIDTH STRAP_M5 STRAP_M6 MACRO_STRAP_M5 SUPPLY_PIN_LAYER \
  SCAN_CHAINS SCAN_CHAIN_MAX SCAN_ENABLE_FANOUT \
  PLACE_DENSITY PLACE_SEED MIN_ROUTING_LAYER MAX_ROUTING_LAYER SPARE_CELLS SPARE_TIE_CELL SPARE_TIES SPARE_CLUSTERS
CLOCK_SETTINGS = CLOCK_WIRE_LAYER CLOCK_BUFFERS CLOCK_ROOT_BUFFER CLOCK_MAX_SKEW REPAIR_CORNERS SETUP_MARGIN HOLD_MARGIN HOLD_CELLS \
  PORT_BUFFER
ECO_SETTINGS = ECO_SETUP_TARGET
FINISH_SETTINGS = FILL_CELLS VIEW_CORNERS
LAYOUT_ENV = $(foreach name,$(LAYOUT_SETTINGS) $(CLOCK_SETTINGS) $(ECO_SETTINGS) $(FINISH_SETTINGS),$(name)='$($(name))') \
  RESULTS_DIR=$(PARTITION_RESULTS) NETLIST=$(PARTITION_NETLIST) SDC_FILE=$(PARTITION_SDC) PIN_FILE=$(PARTITION_PIN_FILE) $(PNR_HOOKS)

COMMON_SCRIPTS = flow/common/read_kit.tcl flow/common/set_parasitics.tcl $(PNR_HOOK_FILES)
STAGE_SCRIPTS = $(COMMON_SCRIPTS) flow/common/stages.tcl flow/common/extract.tcl
# The extractor's version counts into every stage's stamp
PNR_VERSION += $(shell openroad -version 2>/dev/null)
FLOORPLAN_INPUTS = $(PARTITION_NETLIST) rtl/psb_pkg.sv $(COMMON_SCRIPTS) $(PARTITION_PIN_FILE) flow/common/pins.tcl \
  flow/psb_partition/floorplan.tcl flow/psb_partition/pdn.tcl flow/psb_partition/scan_swap.tcl
PLACE_INPUTS = $(PARTITION_RESULTS)/2_floorplan.odb $(PARTITION_SDC) $(COMMON_SCRIPTS) \
  flow/psb_partition/place.tcl flow/psb_partition/scan_stitch.tcl flow/common/spares.tcl
CTS_INPUTS = $(PARTITION_RESULTS)/3_place.odb $(PARTITION_SDC) $(STAGE_SCRIPTS) flow/psb_partition/cts.tcl
ROUTE_INPUTS = $(PARTITION_RESULTS)/4_cts.odb $(PARTITION_SDC) $(STAGE_SCRIPTS) flow/psb_partition/route.tcl \
  flow/psb_partition/port_buffers.tcl flow/common/test_ports.tcl
ECO_INPUTS = $(PARTITION_RESULTS)/5_route.odb $(PARTITION_SDC) $(STAGE_SCRIPTS) flow/common/eco.tcl flow/psb_partition/eco.tcl
FINISH_INPUTS = $(PARTITION_RESULTS)/5_1_eco.odb $(PARTITION_SDC) $(STAGE_SCRIPTS) flow/psb_partition/finish.tcl
GDS_INPUTS = $(PARTITION_RESULTS)/final.def scripts/stream_gds.py
VIEWS_INPUTS = $(PARTITION_RESULTS)/final.odb $(PARTITION_SDC) $(STAGE_SCRIPTS) flow/psb_partition/views.tcl

.PHONY: place floorplan-partition place-partition cts-partition route-partition eco-partition finish-partition gds-partition \
  views-partition layout-partition check-floorplan-partition image-partition image-partition-routed
place: place-partition
floorplan-partition: $(PARTITION_RESULTS)/2_floorplan.odb
place-partition: $(PARTITION_RESULTS)/3_place.odb
cts-partition: $(PARTITION_RESULTS)/4_cts.odb
route-partition: $(PARTITION_RESULTS)/5_route.odb
eco-partition: $(PARTITION_RESULTS)/5_1_eco.odb
finish-partition: $(PARTITION_RESULTS)/final.odb
gds-partition: $(PARTITION_RESULTS)/final.gds
views-partition: $(PARTITION_RESULTS)/psb_partition.lef $(foreach corner,$(VIEW_CORNERS),$(PARTITION_RESULTS)/psb_partition_$(corner).lib)
layout-partition: gds-partition views-partition

# Stages redo only when the content of their inputs or settings changes
$(PARTITION_RESULTS)/floorplan.inputs $(PARTITION_RESULTS)/place.inputs: \
  export STAMP_EXTRA = $(foreach name,$(LAYOUT_SETTINGS),$(name)=$($(name))) $(PNR_VERSION)

$(PARTITION_RESULTS)/floorplan.inputs: $(FLOORPLAN_INPUTS) FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS))

$(PARTITION_RESULTS)/2_floorplan.odb: $(PARTITION_RESULTS)/floorplan.inputs
	@mkdir -p $(PARTITION_RESULTS)/logs
	$(LAYOUT_ENV) $(PARTITION_PNR) -log $(PARTITION_RESULTS)/logs/2_floorplan.log flow/psb_partition/floorplan.tcl

$(PARTITION_RESULTS)/place.inputs: $(PLACE_INPUTS) FORCE
	$(call content_stamp,$(PLACE_INPUTS))

$(PARTITION_RESULTS)/3_place.odb: $(PARTITION_RESULTS)/place.inputs
	@mkdir -p $(PARTITION_RESULTS)/logs $(PARTITION_RESULTS)/reports
	$(LAYOUT_ENV) $(PARTITION_PNR) -log $(PARTITION_RESULTS)/logs/3_place.log flow/psb_partition/place.tcl

# Clock tree and repair time both corners
$(PARTITION_RESULTS)/cts.inputs: export STAMP_EXTRA = $(foreach name,$(LAYOUT_SETTINGS) $(CLOCK_SETTINGS),$(name)=$($(name))) $(PNR_VERSION)

$(PARTITION_RESULTS)/cts.inputs: $(CTS_INPUTS) FORCE
	$(call content_stamp,$(CTS_INPUTS))

$(PARTITION_RESULTS)/4_cts.odb: $(PARTITION_RESULTS)/cts.inputs
	@mkdir -p $(PARTITION_RESULTS)/logs $(PARTITION_RESULTS)/reports
	$(LAYOUT_ENV) CORNERS='$(REPAIR_CORNERS)' $(PARTITION_PNR) -log $(PARTITION_RESULTS)/logs/4_cts.log flow/psb_partition/cts.tcl

$(PARTITION_RESULTS)/route.inputs: export STAMP_EXTRA = $(foreach name,$(LAYOUT_SETTINGS) $(CLOCK_SETTINGS),$(name)=$($(name))) $(PNR_VERSION)

$(PARTITION_RESULTS)/route.inputs: $(ROUTE_INPUTS) FORCE
	$(call content_stamp,$(ROUTE_INPUTS))

$(PARTITION_RESULTS)/5_route.odb: $(PARTITION_RESULTS)/route.inputs
	@mkdir -p $(PARTITION_RESULTS)/logs $(PARTITION_RESULTS)/reports
	$(LAYOUT_ENV) CORNERS='$(REPAIR_CORNERS)' $(PARTITION_PNR) -log $(PARTITION_RESULTS)/logs/5_route.log flow/psb_partition/route.tcl

# ECO on the routed database: the last timing, slew and hold fixes
$(PARTITION_RESULTS)/eco.inputs: export STAMP_EXTRA = $(foreach name,$(LAYOUT_SETTINGS) $(CLOCK_SETTINGS) $(ECO_SETTINGS),$(name)=$($(name))) $(PNR_VERSION)
$(PARTITION_RESULTS)/eco.inputs: $(ECO_INPUTS) FORCE
	$(call content_stamp,$(ECO_INPUTS))

$(PARTITION_RESULTS)/5_1_eco.odb: $(PARTITION_RESULTS)/eco.inputs
	@mkdir -p $(PARTITION_RESULTS)/logs $(PARTITION_RESULTS)/reports
	$(LAYOUT_ENV) CORNERS='$(REPAIR_CORNERS)' $(PARTITION_PNR) -log $(PARTITION_RESULTS)/logs/5_1_eco.log flow/psb_partition/eco.tcl

# Fill, final checks, final database, DEF and netlist
$(PARTITION_RESULTS)/finish.inputs: export STAMP_EXTRA = $(foreach name,$(LAYOUT_SETTINGS) $(CLOCK_SETTINGS) $(FINISH_SETTINGS),$(name)=$($(name))) $(PNR_VERSION)

$(PARTITION_RESULTS)/finish.inputs: $(FINISH_INPUTS) FORCE
	$(call content_stamp,$(FINISH_INPUTS))

$(PARTITION_RESULTS)/final.odb: $(PARTITION_RESULTS)/finish.inputs
	@mkdir -p $(PARTITION_RESULTS)/logs $(PARTITION_RESULTS)/reports
	$(LAYOUT_ENV) CORNERS='$(REPAIR_CORNERS)' $(PARTITION_PNR) -log $(PARTITION_RESULTS)/logs/6_final.log flow/psb_partition/finish.tcl

$(PARTITION_RESULTS)/final.def $(PARTITION_RESULTS)/final.v: $(PARTITION_RESULTS)/final.odb ;

# GDS from the final DEF, with the kit's cell layouts; the kit has no layout of
# the SRAM, whose cell stays empty
PARTITION_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(CELL_VTS),$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT_DIR)/lef/fakeram_256x128.lef

$(PARTITION_RESULTS)/gds.inputs: export STAMP_EXTRA = $(KIT_DIR) $(CELL_VTS)

$(PARTITION_RESULTS)/gds.inputs: $(GDS_INPUTS) FORCE
	$(call content_stamp,$(GDS_INPUTS))

$(PARTITION_RESULTS)/final.gds: $(PARTITION_RESULTS)/gds.inputs
	$${PYTHON_EXE:-python3} scripts/stream_gds.py --def $(PARTITION_RESULTS)/final.def --tech $(KIT_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(PARTITION_LEFS),--lef $(lef)) $(foreach vt,$(CELL_VTS),--gds $(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --allow-empty fakeram_256x128 --output $@

# Views for the top, each corner in a session of its own, from constraints
# without the driving cells
$(PARTITION_RESULTS)/views.inputs: export STAMP_EXTRA = $(foreach name,$(LAYOUT_SETTINGS) $(FINISH_SETTINGS),$(name)=$($(name))) $(PNR_VERSION)

$(PARTITION_RESULTS)/views.inputs: $(VIEWS_INPUTS) FORCE
	$(call content_stamp,$(VIEWS_INPUTS))

$(PARTITION_RESULTS)/psb_partition_views.sdc: $(PARTITION_RESULTS)/views.inputs
	grep -v set_driving_cell $(PARTITION_SDC) > $@

$(PARTITION_RESULTS)/psb_partition_%.lib: $(PARTITION_RESULTS)/psb_partition_views.sdc
	$(LAYOUT_ENV) CORNERS='$*' VIEWS_SDC=$< $(PARTITION_PNR) -log $(PARTITION_RESULTS)/logs/7_views_$*.log flow/psb_partition/views.tcl

$(PARTITION_RESULTS)/psb_partition.lef: $(PARTITION_RESULTS)/psb_partition_slow.lib ;

# Pin files of both levels, written once from the released LEF files (release
# 1.2.1's hand-off) and committed; the floorplans read them
PIN_SOURCE ?= $(BUILD)/handoff
.PHONY: pin-files
pin-files:
	python3 scripts/pin_file.py --lef $(PIN_SOURCE)/psb_partition/psb_partition.lef --release "release 1.2.1" \
	  --output pins/psb_partition.csv
	python3 scripts/pin_file.py --lef $(PIN_SOURCE)/laumontite_psb/laumontite_psb.lef --release "release 1.2.1" \
	  --output pins/laumontite_psb.csv

# Floorplan and scan targets on the placed partition
check-floorplan-partition: $(PARTITION_RESULTS)/3_place.odb
	python3 scripts/check_floorplan.py --settings flow/settings.mk --kit $(KIT_DIR) \
	  --floorplan $(PARTITION_RESULTS)/2_floorplan.def --placed $(PARTITION_RESULTS)/3_place.def

# Layout picture of the placed partition
image-partition: $(PARTITION_RESULTS)/3_place.odb
	KIT_DIR=$(KIT_DIR) LAYOUT_DEF=$(PARTITION_RESULTS)/3_place.def IMAGE=$(PARTITION_RESULTS)/3_place.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init scripts/layout_image.tcl
	convert $(PARTITION_RESULTS)/3_place.png -resize 900x -colors 32 \
	  -set comment "Generated by make image-partition from the placed partition" PNG8:doc/images/psb_partition_placed.png

# Small picture of the routed partition, before fill, for the README
image-partition-routed: $(PARTITION_RESULTS)/5_route.odb
	KIT_DIR=$(KIT_DIR) LAYOUT_DEF=$(PARTITION_RESULTS)/5_route.def IMAGE=$(PARTITION_RESULTS)/5_route.png \
	  QT_QPA_PLATFORM=offscreen taskset -c $(PARTITION_CORES) openroad -exit -no_splash -no_init scripts/layout_image.tcl
	convert $(PARTITION_RESULTS)/5_route.png -resize 480x -colors 32 \
	  -set comment "Generated by make image-partition-routed from the routed partition" PNG8:doc/images/psb_partition.png
