# Top layout: floorplan and placement
include flow/settings.mk

TOP_RESULTS ?= $(BUILD)/laumontite_psb
TOP_NETLIST ?= $(TOP_RESULTS)/synth.v
TOP_SDC ?= constraints/laumontite_psb_func.sdc
TOP_CORES = 0-3
PARTITION_RESULTS ?= $(BUILD)/psb_partition

# Partition views: the partition's own once its layout writes them, until then
# provisional ones made here from its placed database
TOP_PARTITION_VIEWS ?= $(if $(wildcard $(PARTITION_RESULTS)/psb_partition.lef),$(PARTITION_RESULTS),$(TOP_RESULTS)/provisional)
TOP_PARTITION_LEF = $(TOP_PARTITION_VIEWS)/psb_partition.lef
TOP_PARTITION_LIBERTY = $(TOP_PARTITION_VIEWS)/psb_partition_slow.lib
PROVISIONAL_CORNERS = slow typical fast
PROVISIONAL_VIEWS = $(TOP_RESULTS)/provisional/psb_partition.lef \
  $(foreach corner,$(PROVISIONAL_CORNERS),$(TOP_RESULTS)/provisional/psb_partition_$(corner).lib)

# Top floorplan
TOP_WEST_STRIP = 48
TOP_EAST_COLUMN = 14
TOP_CHANNEL = 12
TOP_EDGE = 8
TOP_MACRO_GAP = 36
TOP_PIN_LAYER = M6
TOP_PORT_BUFFER = BUFx2_ASAP7_75t_R

# Top power grid
TOP_STRAP_M5 = 0.12 0.072 10.8
TOP_STRAP_M6 = 0.288 0.096 10.8
TOP_STRAP_M7 = 0.544 0.256 40
TOP_STRAP_M8 = 1.6 23.4 50
TOP_STRAP_M9 = 1.6 23.4 50

# Top scan and placement
TOP_SCAN_CHAINS = 16
TOP_PLACE_DENSITY = 0.55
TOP_MAX_ROUTING_LAYER = M7

TOP_SETTINGS = KIT_DIR CELL_VTS DONT_USE_CELLS DIE_MARGIN TAP_DISTANCE MACRO_HALO RAIL_WIDTH MACRO_STRAP_M5 \
  SCAN_CHAIN_MAX SCAN_ENABLE_FANOUT PLACE_SEED MIN_ROUTING_LAYER \
  TOP_WEST_STRIP TOP_EAST_COLUMN TOP_CHANNEL TOP_EDGE TOP_MACRO_GAP TOP_PIN_LAYER TOP_PORT_BUFFER \
  TOP_STRAP_M5 TOP_STRAP_M6 TOP_STRAP_M7 TOP_STRAP_M8 TOP_STRAP_M9 \
  TOP_SCAN_CHAINS TOP_PLACE_DENSITY TOP_MAX_ROUTING_LAYER
TOP_ENV = $(foreach name,$(TOP_SETTINGS),$(name)='$($(name))') CORNERS=slow \
  RESULTS_DIR=$(TOP_RESULTS) NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) \
  PARTITION_LEF=$(TOP_PARTITION_LEF) PARTITION_LIBERTY=$(TOP_PARTITION_LIBERTY)
TOP_PNR = taskset -c $(TOP_CORES) $(PNR)

TOP_SCRIPTS = flow/common/read_kit.tcl flow/common/set_parasitics.tcl flow/laumontite_psb/read_partition.tcl
TOP_FLOORPLAN_INPUTS = $(TOP_NETLIST) $(TOP_SDC) $(TOP_PARTITION_LEF) $(TOP_PARTITION_LIBERTY) $(TOP_SCRIPTS) \
  flow/laumontite_psb/floorplan.tcl flow/laumontite_psb/pdn.tcl flow/laumontite_psb/bumps.tcl \
  flow/psb_partition/scan_swap.tcl
TOP_PLACE_INPUTS = $(TOP_RESULTS)/2_floorplan.odb $(TOP_SDC) $(TOP_SCRIPTS) \
  flow/laumontite_psb/place.tcl flow/laumontite_psb/scan_stitch.tcl

# Four threads on four pinned cores, for this level's targets alone
$(PROVISIONAL_VIEWS) $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/3_place.odb: THREADS = 4

.PHONY: partition-views-provisional floorplan-top place-top image-top
partition-views-provisional: $(PROVISIONAL_VIEWS)
floorplan-top: $(TOP_RESULTS)/2_floorplan.odb
place-top: $(TOP_RESULTS)/3_place.odb

# Provisional partition views, one corner a session, from constraints without the
# driving cell, which the model would otherwise count into every arc
$(PROVISIONAL_VIEWS) &: $(PARTITION_RESULTS)/3_place.odb constraints/psb_partition_func.sdc \
  flow/laumontite_psb/partition_views.tcl
	@mkdir -p $(@D)
	grep -v set_driving_cell constraints/psb_partition_func.sdc > $(@D)/psb_partition_views.sdc
	$(foreach corner,$(PROVISIONAL_CORNERS),KIT_DIR=$(KIT_DIR) CELL_VTS='$(CELL_VTS)' CORNERS=$(corner) \
	  PARTITION_DB=$< PARTITION_SDC=$(@D)/psb_partition_views.sdc VIEWS_DIR=$(@D) \
	  $(TOP_PNR) -log $(@D)/views_$(corner).log flow/laumontite_psb/partition_views.tcl &&) true || { rm -f $(PROVISIONAL_VIEWS); exit 1; }

# Stages redo only when the content of their inputs or settings changes
$(TOP_RESULTS)/floorplan.inputs $(TOP_RESULTS)/place.inputs: \
  export STAMP_EXTRA = $(foreach name,$(TOP_SETTINGS),$(name)=$($(name))) $(PNR_VERSION)

$(TOP_RESULTS)/floorplan.inputs: $(TOP_FLOORPLAN_INPUTS) FORCE
	$(call content_stamp,$(TOP_FLOORPLAN_INPUTS))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/floorplan.inputs
	@mkdir -p $(TOP_RESULTS)/logs
	$(TOP_ENV) $(TOP_PNR) -log $(TOP_RESULTS)/logs/2_floorplan.log flow/laumontite_psb/floorplan.tcl

$(TOP_RESULTS)/place.inputs: $(TOP_PLACE_INPUTS) FORCE
	$(call content_stamp,$(TOP_PLACE_INPUTS))

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/place.inputs
	@mkdir -p $(TOP_RESULTS)/logs $(TOP_RESULTS)/reports
	$(TOP_ENV) $(TOP_PNR) -log $(TOP_RESULTS)/logs/3_place.log flow/laumontite_psb/place.tcl

# Layout picture of the placed top: drawn at 0.25 um a pixel, below which the
# drawing leaves out the cells, then halved
image-top: $(TOP_RESULTS)/3_place.odb
	KIT_DIR=$(KIT_DIR) PARTITION_LEF=$(TOP_PARTITION_LEF) LAYOUT_DEF=$(TOP_RESULTS)/place.def \
	  IMAGE=$(TOP_RESULTS)/place_full.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init flow/laumontite_psb/image.tcl
	convert $(TOP_RESULTS)/place_full.png -resize 50% doc/images/laumontite_psb_placed.png
