# Layout settings by stage

# Kit
KIT_DIR ?= $(FLOW_HOME)/platforms/asap7
CELL_VTS = R L SL
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DHL* DLL* SDFL* ICGx*DC_*
CORNERS = slow
THREADS = 8

# Floorplan
CORE_UTILIZATION = 53
CORE_ASPECT = 2.0
DIE_MARGIN = 1.08
EAST_COLUMN = 20
SOUTH_BAND = 35
# Middle band between the two macro rows: 13 um gives a 354.5 x 189.8 um
# partition, 1.87 wide to 1 tall; 36 um gave 1.49 (run 018 tried 17.3 and 7.4)
MIDDLE_BAND = 13
OUTER_BAND = 3.24
# Standard-cell block beside the pair rows: east, west or middle. In the middle
# the read tree and gearboxes sit between the two halves of each pair row,
# which took the partition's setup from +30.0 to +44.6 ps and its registers'
# clock 17 ps earlier (run 022).
LOGIC_BLOCK = middle
PIN_GAP = 3.5
MACRO_HALO = 2.0 1.08
PIN_LAYERS = M6 M5
TAP_DISTANCE = 25

# Power grid
RAIL_WIDTH = 0.018
STRAP_M5 = 0.12 0.072 5.4
STRAP_M6 = 0.288 0.096 5.4
MACRO_STRAP_M5 = 0.12 0.072 2.7
SUPPLY_PIN_LAYER = M6

# Scan
SCAN_CHAINS = 12
SCAN_CHAIN_MAX = 400
SCAN_ENABLE_FANOUT = 12

# Placement
PLACE_DENSITY = 0.62
PLACE_SEED = 1

# Spare cells, about 2% of the synthesized cells of each level (7,662 in the
# partition, 13,542 at the top): clusters of 17 beside the logic that a change
# is likely to touch, each module with its number of clusters
SPARE_CELLS = INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R \
  NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R \
  AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R \
  ICGx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
SPARE_TIE_CELL = TIELOx1_ASAP7_75t_R
SPARE_TIES = 2
SPARE_CLUSTERS = u_sequencer0 2 u_sequencer1 2 u_gearbox0 2 u_gearbox1 2 u_read_path 1

# Clock tree and repair
CLOCK_WIRE_LAYER = M5
CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
CLOCK_ROOT_BUFFER = BUFx24_ASAP7_75t_L
CLOCK_MAX_SKEW = 50
REPAIR_CORNERS = slow fast
SETUP_MARGIN = 10
# On the sign-off extraction a margin of 5 ps took the hold cells to 10.05% of
# the cell area (run 025)
HOLD_MARGIN = 4
HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# Buffer for a port whose buffer timing repair took out
PORT_BUFFER = BUFx2_ASAP7_75t_R
# The ECO steps hold cells down on setup paths short of this slack
ECO_SETUP_TARGET = 40

# Routing
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M6

# Finish and views
FILL_CELLS = DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
  DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
VIEW_CORNERS = slow typical fast
