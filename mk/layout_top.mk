# Top layout: floorplan and placement
include flow/settings.mk

TOP_RESULTS ?= $(BUILD)/laumontite_psb
TOP_NETLIST ?= $(TOP_RESULTS)/synth.v
TOP_SDC ?= constraints/laumontite_psb_func.sdc
TOP_PIN_FILE = pins/laumontite_psb.csv
TOP_CORES = 0-3
PARTITION_RESULTS ?= $(BUILD)/psb_partition

# Partition views: the partition's own, which its layout writes (mk/layout.mk), and
# which every top stage that reads them has as prerequisites. Provisional views,
# made from the placed partition, are used only when asked for on make's command
# line, never chosen by what the build folder holds:
#   make place-top TOP_PARTITION_VIEWS=build/laumontite_psb/provisional
TOP_PARTITION_VIEWS ?= $(PARTITION_RESULTS)
TOP_PARTITION_LEF = $(TOP_PARTITION_VIEWS)/psb_partition.lef
TOP_PARTITION_LIBERTY = $(TOP_PARTITION_VIEWS)/psb_partition_slow.lib
# The partition's budget view: written from its pin file and constraints alone,
# it is read by the stages up to the tree builder (synthesis, floorplan,
# placement, tree), so that these do not move with the partition's layout
# (RL-05). The stages from the balance on read the partition's own views.
TOP_BUDGET_VIEW = $(TOP_RESULTS)/budget/psb_partition_slow.lib
PROVISIONAL_CORNERS = slow typical fast
PROVISIONAL_VIEWS = $(TOP_RESULTS)/provisional/psb_partition.lef \
  $(foreach corner,$(PROVISIONAL_CORNERS),$(TOP_RESULTS)/provisional/psb_partition_$(corner).lib)

# Top floorplan
TOP_WEST_STRIP = 48
# East column for the channel-port buffers; 18.4 um was set for the bump grid
# of run 020, whose VDD column at x = 413.1 um had to fit its pad in the die
TOP_EAST_COLUMN = 18.4
TOP_CHANNEL = 12
TOP_EDGE = 8
TOP_MACRO_GAP = 36
TOP_PORT_BUFFER = BUFx2_ASAP7_75t_R
TOP_TEST_PORT_BUFFER = BUFx12f_ASAP7_75t_R

# Top power grid
# M5 straps every 5.4 um: at 10.8 um the strip's clock root buffers dropped
# 1.9% on VDD once the partitions' middle line was fed (run 021)
TOP_STRAP_M5 = 0.12 0.072 5.4
TOP_STRAP_M6 = 0.288 0.096 10.8
TOP_STRAP_M7 = 0.544 0.256 40
TOP_STRAP_M8 = 2.0 1.0 6
TOP_STRAP_M9 = 2.0 1.0 50
TOP_SRAM_STRAP_M7 = 0.544 0.256 4

# Top scan and placement
TOP_SCAN_CHAINS = 16
TOP_APB_SCAN_CHAIN = 8
TOP_SCAN_IN_BUFFER = HB4xp67_ASAP7_75t_R
TOP_PLACE_DENSITY = 0.55
TOP_SPARE_CLUSTERS = u_ingress 5 u_allocator 5 u_descriptor_queue 3 u_completion_queue 3
TOP_MAX_ROUTING_LAYER = M7

# The partition's budget view. Its clock latency is the midpoint of the
# partition tree's designed latency at SS (281 to 340 ps inside at the pin's
# slew in release 1.3's trial C), which the tree builder balances against the
# top's registers. The balance that follows can only add delay, so the builder's
# error should leave the top's registers early, where their own subtrees take
# the buffers. With the late latency, 340 ps, the netlist of run 040 left them
# 28 ps late, the partition pins took the buffers and the insertion reached
# 638 ps at SS; with 310 ps they came 25 ps early, one round balanced them and
# the insertion was 579 ps. On run 037's netlist, 310 ps left them 50 ps early
# (two rounds, flat skew 87 to 88 ps) and 340 ps +4.2 ps. Its outputs drive as a
# BUFx4_ASAP7_75t_R at SS
# (1.6 ps/fF, slew 11 ps + 3.6 ps/fF), the driving cell that the partition's
# constraints give each of its inputs; its inputs load 20 fF, about the larger
# of the partition's own input loads (5 to 34 fF in those views).
TOP_BUDGET_LATENCY = 310
TOP_BUDGET_INPUT_CAP = 20
TOP_BUDGET_CLOCK_CAP = 3
TOP_BUDGET_DRIVE = 1.6 11 3.6
TOP_BUDGET_MAX_TRANSITION = 320

# Top clock tree and repair
TOP_CLOCK_WIRE_LAYER = M6
TOP_CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
TOP_CLOCK_ROOT_BUFFER = BUFx24_ASAP7_75t_L
TOP_SRAM_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
TOP_CLOCK_MAX_SKEW = 40
# Delay buffers that balance the top's registers to the partitions' at SS and
# FF, and the offset of the two means that is left alone at both
TOP_BALANCE_BUFFERS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
TOP_BALANCE_TOLERANCE = 4
TOP_REPAIR_CORNERS = slow fast
TOP_SETUP_MARGIN = 10
TOP_HOLD_MARGIN = 5
TOP_PORT_HOLD_MARGIN = 20
TOP_OUTPUT_HOLD_MARGIN = 40
# The ECO steps hold cells down on setup paths short of this slack
TOP_ECO_SETUP_TARGET = 30
TOP_HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

TOP_SETTINGS = KIT_DIR CELL_VTS DONT_USE_CELLS DIE_MARGIN TAP_DISTANCE MACRO_HALO RAIL_WIDTH MACRO_STRAP_M5 \
  SCAN_CHAIN_MAX SCAN_ENABLE_FANOUT PLACE_SEED MIN_ROUTING_LAYER \
  TOP_WEST_STRIP TOP_EAST_COLUMN TOP_CHANNEL TOP_EDGE TOP_MACRO_GAP TOP_PORT_BUFFER TOP_TEST_PORT_BUFFER \
  TOP_STRAP_M5 TOP_STRAP_M6 TOP_STRAP_M7 TOP_STRAP_M8 TOP_STRAP_M9 TOP_SRAM_STRAP_M7 \
  TOP_SCAN_CHAINS TOP_APB_SCAN_CHAIN TOP_SCAN_IN_BUFFER TOP_PLACE_DENSITY TOP_MAX_ROUTING_LAYER \
  SPARE_CELLS SPARE_TIE_CELL SPARE_TIES TOP_SPARE_CLUSTERS
TOP_CLOCK_SETTINGS = TOP_CLOCK_WIRE_LAYER TOP_CLOCK_BUFFERS TOP_CLOCK_ROOT_BUFFER TOP_SRAM_CLOCK_BUFFER TOP_CLOCK_MAX_SKEW \
  TOP_BALANCE_BUFFERS TOP_BALANCE_TOLERANCE \
  TOP_REPAIR_CORNERS TOP_SETUP_MARGIN TOP_HOLD_MARGIN TOP_PORT_HOLD_MARGIN TOP_OUTPUT_HOLD_MARGIN TOP_HOLD_CELLS
TOP_ECO_SETTINGS = TOP_ECO_SETUP_TARGET
TOP_ENV = $(foreach name,$(TOP_SETTINGS) $(TOP_CLOCK_SETTINGS) $(TOP_ECO_SETTINGS),$(name)='$($(name))') CORNERS=slow \
  RESULTS_DIR=$(TOP_RESULTS) NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) PIN_FILE=$(TOP_PIN_FILE) \
  PARTITION_LEF=$(TOP_PARTITION_LEF) PARTITION_LIBERTY=$(TOP_PARTITION_LIBERTY) $(PNR_HOOKS)
TOP_PNR = taskset -c $(TOP_CORES) $(PNR)

TOP_SCRIPTS = flow/common/read_kit.tcl flow/common/set_parasitics.tcl flow/laumontite_psb/read_partition.tcl flow/common/test_ports.tcl $(PNR_HOOK_FILES)
TOP_STAGE_SCRIPTS = $(TOP_SCRIPTS) flow/common/stages.tcl flow/common/extract.tcl flow/laumontite_psb/clock.tcl
TOP_FLOORPLAN_INPUTS = $(TOP_NETLIST) $(TOP_SDC) $(TOP_PARTITION_LEF) $(TOP_BUDGET_VIEW) $(TOP_SCRIPTS) \
  $(TOP_PIN_FILE) flow/common/pins.tcl \
  flow/laumontite_psb/floorplan.tcl flow/laumontite_psb/pdn.tcl flow/laumontite_psb/bumps.tcl \
  flow/laumontite_psb/scan_swap.tcl
TOP_PLACE_INPUTS = $(TOP_RESULTS)/2_floorplan.odb $(TOP_SDC) $(TOP_SCRIPTS) $(TOP_BUDGET_VIEW) \
  flow/laumontite_psb/place.tcl flow/laumontite_psb/scan_stitch.tcl flow/common/spares.tcl
TOP_PARTITION_TIMING = $(foreach corner,$(TOP_REPAIR_CORNERS),$(TOP_PARTITION_VIEWS)/psb_partition_$(corner).lib)
TOP_TREE_INPUTS = $(TOP_RESULTS)/3_place.odb $(TOP_SDC) $(TOP_SCRIPTS) $(TOP_BUDGET_VIEW) flow/laumontite_psb/clock.tcl \
  flow/laumontite_psb/tree.tcl
TOP_CTS_INPUTS = $(TOP_RESULTS)/4_0_tree.odb $(TOP_SDC) $(TOP_STAGE_SCRIPTS) $(TOP_PARTITION_TIMING) flow/laumontite_psb/cts.tcl
TOP_ROUTE_INPUTS = $(TOP_RESULTS)/4_cts.odb $(TOP_SDC) $(TOP_STAGE_SCRIPTS) $(TOP_PARTITION_TIMING) flow/laumontite_psb/route.tcl
TOP_ECO_INPUTS = $(TOP_RESULTS)/5_route.odb $(TOP_SDC) $(TOP_STAGE_SCRIPTS) $(TOP_PARTITION_TIMING) flow/common/eco.tcl \
  flow/laumontite_psb/eco.tcl
TOP_FINISH_INPUTS = $(TOP_RESULTS)/5_1_eco.odb $(TOP_SDC) $(TOP_STAGE_SCRIPTS) $(TOP_PARTITION_TIMING) flow/laumontite_psb/finish.tcl

# Four threads on four pinned cores, for this level's targets alone
$(PROVISIONAL_VIEWS) $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/4_0_tree.odb $(TOP_RESULTS)/4_cts.odb \
  $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_1_eco.odb $(TOP_RESULTS)/final.odb: private THREADS = 4

.PHONY: budget-view partition-views-provisional floorplan-top place-top tree-top cts-top route-top eco-top finish-top gds-top layout-top \
  image-top image-top-routed
partition-views-provisional: $(PROVISIONAL_VIEWS)
floorplan-top: $(TOP_RESULTS)/2_floorplan.odb
place-top: $(TOP_RESULTS)/3_place.odb
tree-top: $(TOP_RESULTS)/4_0_tree.odb
budget-view: $(TOP_BUDGET_VIEW)
cts-top: $(TOP_RESULTS)/4_cts.odb
route-top: $(TOP_RESULTS)/5_route.odb
eco-top: $(TOP_RESULTS)/5_1_eco.odb
finish-top: $(TOP_RESULTS)/final.odb
gds-top: $(TOP_RESULTS)/final.gds
layout-top: gds-top

# Provisional partition views, one corner a session, from constraints without the
# driving cell, which the model would otherwise count into every arc
$(PROVISIONAL_VIEWS) &: $(PARTITION_RESULTS)/3_place.odb constraints/psb_partition_func.sdc \
  flow/laumontite_psb/partition_views.tcl
	@mkdir -p $(@D)
	grep -v set_driving_cell constraints/psb_partition_func.sdc > $(@D)/psb_partition_views.sdc
	$(foreach corner,$(PROVISIONAL_CORNERS),KIT_DIR=$(KIT_DIR) CELL_VTS='$(CELL_VTS)' CORNERS=$(corner) \
	  PARTITION_DB=$< PARTITION_SDC=$(@D)/psb_partition_views.sdc VIEWS_DIR=$(@D) \
	  $(TOP_PNR) -log $(@D)/views_$(corner).log flow/laumontite_psb/partition_views.tcl &&) true || { rm -f $(PROVISIONAL_VIEWS); exit 1; }

# The partition's budget view, from committed files only
TOP_BUDGET_SETTINGS = TOP_BUDGET_LATENCY TOP_BUDGET_INPUT_CAP TOP_BUDGET_CLOCK_CAP TOP_BUDGET_DRIVE TOP_BUDGET_MAX_TRANSITION
TOP_BUDGET_INPUTS = scripts/budget_view.py pins/psb_partition.csv constraints/psb_partition_func.sdc

$(TOP_RESULTS)/budget/budget.inputs: export STAMP_EXTRA = $(foreach name,$(TOP_BUDGET_SETTINGS),$(name)=$($(name)))

$(TOP_RESULTS)/budget/budget.inputs: $(TOP_BUDGET_INPUTS) FORCE
	@mkdir -p $(@D)
	$(call content_stamp,$(TOP_BUDGET_INPUTS))

$(TOP_BUDGET_VIEW): $(TOP_RESULTS)/budget/budget.inputs
	python3 scripts/budget_view.py --pins pins/psb_partition.csv --sdc constraints/psb_partition_func.sdc \
	  --corner slow --latency $(TOP_BUDGET_LATENCY) --input-cap $(TOP_BUDGET_INPUT_CAP) --clock-cap $(TOP_BUDGET_CLOCK_CAP) \
	  --drive $(TOP_BUDGET_DRIVE) --max-transition $(TOP_BUDGET_MAX_TRANSITION) --output $@

# Stages redo only when the content of their inputs or settings changes
$(TOP_RESULTS)/floorplan.inputs $(TOP_RESULTS)/place.inputs: \
  export STAMP_EXTRA = $(foreach name,$(TOP_SETTINGS),$(name)=$($(name))) $(PNR_VERSION) $(PNR_HOOKS)

# The partition's views and GDS are prerequisites of every top stage that reads
# them, so make builds the partition's layout first from any build folder. Its
# stages are content-stamped, so reaching them from here redoes none of them
# unless one of their own inputs changed.
$(TOP_RESULTS)/floorplan.inputs: $(TOP_FLOORPLAN_INPUTS) FORCE
	$(call content_stamp,$(TOP_FLOORPLAN_INPUTS))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/floorplan.inputs
	@mkdir -p $(TOP_RESULTS)/logs
	$(TOP_ENV) PARTITION_LIBERTY=$(TOP_BUDGET_VIEW) $(TOP_PNR) -log $(TOP_RESULTS)/logs/2_floorplan.log flow/laumontite_psb/floorplan.tcl

$(TOP_RESULTS)/place.inputs: $(TOP_PLACE_INPUTS) FORCE
	$(call content_stamp,$(TOP_PLACE_INPUTS))

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/place.inputs
	@mkdir -p $(TOP_RESULTS)/logs $(TOP_RESULTS)/reports
	$(TOP_ENV) PARTITION_LIBERTY=$(TOP_BUDGET_VIEW) $(TOP_PNR) -log $(TOP_RESULTS)/logs/3_place.log flow/laumontite_psb/place.tcl

# Tree builder, with the partition's budget view; then the balance and repair
# with the partition's own views of both corners
$(TOP_RESULTS)/tree.inputs: export STAMP_EXTRA = $(foreach name,$(TOP_SETTINGS) $(TOP_CLOCK_SETTINGS),$(name)=$($(name))) $(PNR_VERSION) $(PNR_HOOKS)

$(TOP_RESULTS)/tree.inputs: $(TOP_TREE_INPUTS) FORCE
	$(call content_stamp,$(TOP_TREE_INPUTS))

$(TOP_RESULTS)/4_0_tree.odb: $(TOP_RESULTS)/tree.inputs
	@mkdir -p $(TOP_RESULTS)/logs $(TOP_RESULTS)/reports
	$(TOP_ENV) PARTITION_LIBERTY=$(TOP_BUDGET_VIEW) $(TOP_PNR) -log $(TOP_RESULTS)/logs/4_0_tree.log flow/laumontite_psb/tree.tcl

# Clock tree and repair time both corners, with the partition's view of each
$(TOP_RESULTS)/cts.inputs $(TOP_RESULTS)/route.inputs: \
  export STAMP_EXTRA = $(foreach name,$(TOP_SETTINGS) $(TOP_CLOCK_SETTINGS),$(name)=$($(name))) $(PNR_VERSION) $(PNR_HOOKS)
$(TOP_RESULTS)/eco.inputs: \
  export STAMP_EXTRA = $(foreach name,$(TOP_SETTINGS) $(TOP_CLOCK_SETTINGS) $(TOP_ECO_SETTINGS),$(name)=$($(name))) $(PNR_VERSION) $(PNR_HOOKS)
$(TOP_RESULTS)/finish.inputs: \
  export STAMP_EXTRA = $(foreach name,$(TOP_SETTINGS) $(TOP_CLOCK_SETTINGS) FILL_CELLS,$(name)=$($(name))) $(PNR_VERSION) $(PNR_HOOKS)

$(TOP_RESULTS)/cts.inputs: $(TOP_CTS_INPUTS) FORCE
	$(call content_stamp,$(TOP_CTS_INPUTS))

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/cts.inputs
	@mkdir -p $(TOP_RESULTS)/logs $(TOP_RESULTS)/reports
	$(TOP_ENV) CORNERS='$(TOP_REPAIR_CORNERS)' $(TOP_PNR) -log $(TOP_RESULTS)/logs/4_cts.log flow/laumontite_psb/cts.tcl

$(TOP_RESULTS)/route.inputs: $(TOP_ROUTE_INPUTS) FORCE
	$(call content_stamp,$(TOP_ROUTE_INPUTS))

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/route.inputs
	@mkdir -p $(TOP_RESULTS)/logs $(TOP_RESULTS)/reports
	$(TOP_ENV) CORNERS='$(TOP_REPAIR_CORNERS)' $(TOP_PNR) -log $(TOP_RESULTS)/logs/5_route.log flow/laumontite_psb/route.tcl

# ECO on the routed database: the last timing, slew and hold fixes
$(TOP_RESULTS)/eco.inputs: $(TOP_ECO_INPUTS) FORCE
	$(call content_stamp,$(TOP_ECO_INPUTS))

$(TOP_RESULTS)/5_1_eco.odb: $(TOP_RESULTS)/eco.inputs
	@mkdir -p $(TOP_RESULTS)/logs $(TOP_RESULTS)/reports
	$(TOP_ENV) CORNERS='$(TOP_REPAIR_CORNERS)' $(TOP_PNR) -log $(TOP_RESULTS)/logs/5_1_eco.log flow/laumontite_psb/eco.tcl

# Fill, final checks, final database, DEF, netlist and SPEF of each corner
$(TOP_RESULTS)/finish.inputs: $(TOP_FINISH_INPUTS) FORCE
	$(call content_stamp,$(TOP_FINISH_INPUTS))

$(TOP_RESULTS)/final.odb: $(TOP_RESULTS)/finish.inputs
	@mkdir -p $(TOP_RESULTS)/logs $(TOP_RESULTS)/reports
	$(TOP_ENV) FILL_CELLS='$(FILL_CELLS)' CORNERS='$(TOP_REPAIR_CORNERS)' $(TOP_PNR) -log $(TOP_RESULTS)/logs/6_final.log flow/laumontite_psb/finish.tcl

$(TOP_RESULTS)/final.def $(TOP_RESULTS)/final.v $(TOP_RESULTS)/final.spef: $(TOP_RESULTS)/final.odb ;

# GDS from the final DEF with the kit's cells and the partition's own GDS. The
# SRAMs have no layout in the kit and stay empty cells. The reader finds LEF
# files from the DEF's folder, so the partition's are given whole paths.
TOP_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(CELL_VTS),$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT_DIR)/lef/fakeram_256x64.lef $(abspath $(TOP_PARTITION_LEF))
TOP_GDS_INPUTS = $(TOP_RESULTS)/final.def $(PARTITION_RESULTS)/final.gds scripts/stream_gds.py

$(TOP_RESULTS)/gds.inputs: export STAMP_EXTRA = $(KIT_DIR) $(CELL_VTS)

$(TOP_RESULTS)/gds.inputs: $(TOP_GDS_INPUTS) FORCE
	$(call content_stamp,$(TOP_GDS_INPUTS))

$(TOP_RESULTS)/final.gds: $(TOP_RESULTS)/gds.inputs
	$${PYTHON_EXE:-python3} scripts/stream_gds.py --def $(TOP_RESULTS)/final.def --tech $(KIT_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(TOP_LEFS),--lef $(lef)) $(foreach vt,$(CELL_VTS),--gds $(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --gds $(abspath $(PARTITION_RESULTS)/final.gds) --allow-empty fakeram_256x64 --allow-empty fakeram_256x128 --output $@

# Layout picture of the placed top: drawn at 0.25 um a pixel, below which the
# drawing leaves out the cells, then scaled to 900 pixels high
image-top: $(TOP_RESULTS)/3_place.odb
	KIT_DIR=$(KIT_DIR) PARTITION_LEF=$(TOP_PARTITION_LEF) LAYOUT_DEF=$(TOP_RESULTS)/place.def \
	  IMAGE=$(TOP_RESULTS)/place_full.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init flow/laumontite_psb/image.tcl
	convert $(TOP_RESULTS)/place_full.png -resize x900 -colors 64 \
	  -set comment "Generated by make image-top from the placed top" PNG8:doc/images/laumontite_psb_placed.png

# Small picture of the routed top, before fill, for the README
image-top-routed: $(TOP_RESULTS)/5_route.odb
	KIT_DIR=$(KIT_DIR) PARTITION_LEF=$(TOP_PARTITION_LEF) LAYOUT_DEF=$(TOP_RESULTS)/5_route.def \
	  IMAGE=$(TOP_RESULTS)/route_full.png \
	  QT_QPA_PLATFORM=offscreen taskset -c $(TOP_CORES) openroad -exit -no_splash -no_init flow/laumontite_psb/image.tcl
	convert $(TOP_RESULTS)/route_full.png -resize x900 -colors 64 \
	  -set comment "Generated by make image-top-routed from the routed top" PNG8:doc/images/laumontite_psb.png

# The partition's IR configuration fed under the top's grid (DR-10): its feed
# points are where the top's M7 straps cross the partition's M6 supply pins,
# read from the top's floorplan. The configuration is committed; run this
# after a change of the top's grid and commit what it writes.
.PHONY: partition-feed
partition-feed: $(TOP_RESULTS)/2_floorplan.odb flow/laumontite_psb/partition_feed.tcl
	TOP_DB=$(TOP_RESULTS)/2_floorplan.odb FEED_CONFIG=signoff/psb_partition_feed.toml \
	  $(TOP_PNR) -log $(TOP_RESULTS)/logs/partition_feed.log flow/laumontite_psb/partition_feed.tcl
