# Layout settings of cranberry_sic, by stage

# kit and corner
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                   $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                   $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                    $(PLATFORM_DIR)/lef/$(COEF_BUFFER).lef
export SLOW_LIBS = $(wildcard $(LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
                   $(filter-out %SEQ_SLVT_SS_nldm_220123.lib,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*)) \
                   $(wildcard $(LIB_DIR)/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*) \
                   $(LIB_DIR)/fakeram_256x128.lib \
                   $(LIB_DIR)/$(COEF_BUFFER).lib
export FAST_LIBS = $(subst _SS_,_FF_,$(filter-out $(LIB_DIR)/fake%,$(SLOW_LIBS))) \
                   $(LIB_DIR)/fakeram_256x128.lib \
                   $(LIB_DIR)/$(COEF_BUFFER).lib
export SDC_FILE = constraints/func.sdc
export SHIFT_SDC_FILE = constraints/shift.sdc
export LAYOUT_SHIFT_SDC_FILE = constraints/shift_layout.sdc
# Synthesis and repair use LVT and SLVT. RVT comes in by threshold recovery and as hold repair's delay cells.
export DONT_USE_CELLS = DFFHQx4_ASAP7_75t_* DFFLQ* DFFASRHQN* DHLx* DLLx* *xp*_ASAP7_75t_* *x1p*_ASAP7_75t_* \
                        *_ASAP7_75t_R
export SIGNAL_LAYERS = M2-M7
export PNR_THREADS = 8

# release 1.2's slot
# Both grades drop into the slot of release 1.2, which the SoC routes against. The die and signal pins
# come from its abstract, and no wire may lie in the room that the abstract leaves the SoC's router on
# the pin layers. Sign-off compares ports, pins and outline with the boundary of its final layout.
export RELEASED_ABSTRACT = views/release_1_2/cranberry_sic.lef
export RELEASED_BOUNDARY = views/release_1_2/cranberry_sic_boundary.def
export SLOT_OBSTRUCTIONS = $(PNR_DIR)/slot_obstructions.tcl

# floorplan
export CORE_UTILIZATION = 46
export CORE_ASPECT = 4
export CORE_MARGIN = 1.08
export STREAM_BUFFER = fakeram_256x128
export COEF_BUFFER = fakeregfile_64x64
export MACRO_HALO = 2.0
export MIN_CHANNEL = 14.0
export MIDDLE_SHARE = 0.37
export PIN_LAYER_HOR = M4
export PIN_LAYER_VER = M5
export NORTH_PIN_SPAN = 120
export SOUTH_PIN_SPAN = 60
export TAP_CELL = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE = 25

# power grid
export RAIL_WIDTH = 0.018
export M5_WIDTH = 0.12
export M5_PITCH = 2.7
export M5_OFFSET = 0.3
export M6_WIDTH = 0.288
export M6_PITCH = 5.4
export M6_OFFSET = 0.513
export M7_WIDTH = 0.544
# Half the pitch of release 1.2, so that each coefficient buffer has M7 straps of both nets over it. At
# 1.25 GHz the buffers' clock power gave the worst drop, 1.97% with straps at 10.8 um.
export M7_PITCH = 5.4
export M7_OFFSET = 2.7
export M8_WIDTH = 1.6
export M8_PITCH = 21.6
export M8_OFFSET = 5.4
export M9_WIDTH = 1.6
export M9_PITCH = 21.6
export M9_OFFSET = 5.4
export M6_M7_CUT_PITCH = 0.078
export M8_M9_CUT_PITCH = 0.114
export MACRO_M5_WIDTH = 0.216
export MACRO_M5_PITCH = 1.08
export MACRO_M5_OFFSET = 1.0

# scan swap
export SCAN_SWAP = DFFHQNx1_ASAP7_75t_L:SDFHx1_ASAP7_75t_L \
                   DFFHQNx2_ASAP7_75t_L:SDFHx2_ASAP7_75t_L \
                   DFFHQNx3_ASAP7_75t_L:SDFHx3_ASAP7_75t_L
export SCAN_KEEP_OUT = u_core_reset.* u_apb_reset.*

# placement
export PLACE_DENSITY = 0.62

# scan stitching
export SCAN_CORE_CHAINS = 7
export SCAN_APB_CHAIN = 7
export SCAN_BAND = 5.4
export SCAN_SYNC_FIRST = *_sync.stage1*
export SCAN_GATE_CELL = AND2x2_ASAP7_75t_L
export SCAN_BUFFER_CELL = BUFx4_ASAP7_75t_L
export SCAN_BUFFER_FANOUT = 24

# spare cells
# A cluster's cells, as master:count. They take RVT, the kit's highest threshold, except the XOR2 and
# XNOR2, which take LVT since the timer leaves the RVT ones' arcs out at FF (THRESHOLD_KEEP). The kit has
# no mux cell, so the AO22 stands in with an inverter, as in the reset synchronizers' bypass.
export SPARE_CLUSTER = INVx2_ASAP7_75t_R:2 BUFx2_ASAP7_75t_R:2 NAND2x1_ASAP7_75t_R:2 NOR2x1_ASAP7_75t_R:2 \
                       AOI21x1_ASAP7_75t_R:1 OAI21x1_ASAP7_75t_R:1 AOI22x1_ASAP7_75t_R:1 OAI22x1_ASAP7_75t_R:1 \
                       AO22x1_ASAP7_75t_R:1 XOR2x1_ASAP7_75t_L:1 XNOR2x1_ASAP7_75t_L:1 SDFHx1_ASAP7_75t_R:2 \
                       ICGx1_ASAP7_75t_R:1 TIEHIx1_ASAP7_75t_R:1 TIELOx1_ASAP7_75t_R:1
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_R
# Every cell must lie within SPARE_REACH um of a cluster of its domain. The sites of each domain's
# clusters are chosen to cover the room within SPARE_MARGIN of its placed cells, ports and SRAM pins at a
# radius of SPARE_RADIUS, which leaves room for half a cluster's width and the sampling step.
export SPARE_REACH = 30
export SPARE_RADIUS = 26
export SPARE_MARGIN = 6

# clock tree
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_L
export CLOCK_WIRE_LAYER = M5
export CLOCK_TRUNK_CELL = BUFx16f_ASAP7_75t_L
export CLOCK_TRUNK_SPACING = 60
export CLOCK_TRUNK_WIDTH = M5 0.12 M6 0.16 M7 0.16
export CLOCK_TRUNK_SPACING_RULE = M5:M7 0.072
export CLOCK_TREE_CELLS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CLOCK_TREE_DONT_USE = *_ASAP7_75t_SL
export CLOCK_MACRO_CELL = BUFx6f_ASAP7_75t_L
export CLOCK_MACRO_FEED_CELL = BUFx12f_ASAP7_75t_L
export CLOCK_MACRO_LEAD = 25
# the spread along the strip that the lead may give, against 75 ps at sign-off, which leaves 5 ps of the
# 80 ps limit for a spare flop joined to a leaf
export CLOCK_SKEW_AIM = 68
# the skew check's limit, which release 1.4.1's spare flops may take to the full 80 ps
export CLOCK_SKEW_LIMIT = 75
export CLOCK_LEAD_WIRE_LAYER = M7
export CLOCK_MAX_SKEW = 40
export CLOCK_SINK_SLEW = 50
export CLOCK_CLUSTER_SIZE = 24
export CLOCK_CLUSTER_DIAMETER = 20
export CTS_SETUP_MARGIN = 15
export CTS_HOLD_MARGIN = 10
# SRAM clock pins: the constraints' 8 ps and 6 ps for the extraction's spread at FF
export MACRO_HOLD_UNCERTAINTY = 14
export CTS_THRESHOLD_MARGIN = 35
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# global route
export CLOCK_LAYERS = M6-M7
export ROUTE_ADJUSTMENT = 0.2
export GRT_SETUP_MARGIN = 10
export GRT_HOLD_MARGIN = 10

# threshold recovery
# Steps of setup slack above the margin, in ps, from the largest down
export THRESHOLD_STEPS = 200 140 100 70 50 35 20 10 5
# The kit's RVT library at FF gives the XOR and XNOR cells other arcs than at SS, which the timer then
# leaves out at FF, so these cells keep their threshold.
export THRESHOLD_KEEP = XOR2* XNOR2*
export ROUTE_THRESHOLD_MARGIN = 30

# detailed route
export FILL_CELLS = $(foreach vt,L SL R,DECAPx10_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
                    DECAPx2_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export ROUTE_BOTTOM_LAYER = M2
export ROUTE_TOP_LAYER = M7

# ECO on the routed database
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 10

# final
export PHYSICAL_CELLS = TAPCELL_ASAP7_75t_L $(FILL_CELLS)
export KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
export CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
                  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
export GDS_ALLOW_EMPTY = fake.*

# hand-off views
# The abstract keeps the real shapes in a band along the outline only where the SoC's router reaches
# the signal pins, cut back around each pin by the kit's spacing of a wide M4 or M5 shape. M8 carries
# the block's supply current, so the SoC gets no wire on it over the block. M9 shows only the supply
# pins, where the SoC's straps land, and is free between them.
export ABSTRACT_BAND = 2
export ABSTRACT_PIN_CLEARANCE = 0.072
export ABSTRACT_CLOSED = M1,M2,M3,M4,M5,M6,M7,M8
export ABSTRACT_PINS_ONLY = M9
# the signal pin layers and their GDS layer numbers, where a grade keeps to a released abstract's slot
export SLOT_LAYERS = M4:40 M5:50
