# Flow settings for ste
# A stage reruns when a setting that starts with its name changes (SYNTH_, FLOORPLAN_, PDN_, PLACE_),
# and every stage when a platform file or a setting under Platform and Routing changes.

# Platform
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                   $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export MACRO_NAMES = fakeregfile_64x64 fakeregfile_128x64
export MACRO_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export RC_FILE = $(PLATFORM_DIR)/setRC.tcl
export TRACKS_FILE = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export SITE = asap7sc7p5t
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

# Liberty by corner, decompressed into the build folder
# SS gives setup and FF gives hold. The macros have a typical view only.
CELL_GROUPS = AO_%_nldm_211120 INVBUF_%_nldm_220122 OA_%_nldm_211120 SEQ_%_nldm_220123 SIMPLE_%_nldm_211120
cell_libs = $(foreach group,$(CELL_GROUPS),$(LIB_DIR)/asap7sc7p5t_$(subst %,$(1)_$(2),$(group)).lib)
export LIB_DIR = $(BUILD_DIR)/lib
export SETUP_LIBS = $(call cell_libs,LVT,SS) $(call cell_libs,SLVT,SS)
export HOLD_LIBS = $(call cell_libs,LVT,FF) $(call cell_libs,SLVT,FF)

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLOCK_ROUTING_LAYER = M4

# Synthesis
# Map to LVT alone, so that SLVT comes only from repair.
export SYNTH_LIBS = $(call cell_libs,LVT,SS)
export SYNTH_DFF_LIB = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
# DFFHQx4 has no scan twin, so plain flip-flops map to DFFHQN and are swapped for SDFH later.
export SYNTH_DONT_USE = $(DONT_USE_CELLS) SDF*
export SYNTH_CLOCK_PERIOD_PS = 943
export SYNTH_DRIVER_CELL = BUFx4_ASAP7_75t_L
export SYNTH_LOAD_FF = 3.9
export SYNTH_TIEHI = TIEHIx1_ASAP7_75t_L H
export SYNTH_TIELO = TIELOx1_ASAP7_75t_L L
export SYNTH_BUFFER = BUFx2_ASAP7_75t_L A Y

# Floorplan
# A FLOORPLAN_DIE_SIZE of width and height in um fixes the outline. Left empty, the outline follows synthesis.
export FLOORPLAN_UTILIZATION = 53
export FLOORPLAN_ASPECT = 2
export FLOORPLAN_DIE_SIZE ?=
export FLOORPLAN_CORE_MARGIN = 2.16
export FLOORPLAN_MACRO_HALO = 1.08
export FLOORPLAN_CHANNEL = 10.8
export FLOORPLAN_FIFO_CHANNEL = 8.64
export FLOORPLAN_CHANNEL_DENSITY = 60
export FLOORPLAN_RING_COLUMN = 12
export FLOORPLAN_PIN_LAYERS_WEST_EAST = M4 M6
export FLOORPLAN_PIN_LAYER_NORTH_SOUTH = M5
export FLOORPLAN_TAPCELL = TAPCELL_ASAP7_75t_L
export FLOORPLAN_TAP_DISTANCE = 25

# Power grid
# Straps are width, spacing within a VDD and VSS pair, pitch and offset in um. M5 to M7 allow
# only the widths of their width tables (up to 0.544 um).
export PDN_RAIL_WIDTH = 0.018
export PDN_M5_STRAP = 0.12 0.072 5.4 0.300
export PDN_M6_STRAP = 0.288 0.096 5.4 0.513
export PDN_M7_STRAP = 0.416 4.984 10.8 2.0
export PDN_M5_MACRO_STRAP = 0.12 0.072 2.7 0.5
export PDN_M7_MACRO_STRAP = 0.544 0.536 2.16 0.5
export PDN_M6_M7_CUT_PITCH = 0.078 0.078

# Placement
export PLACE_DENSITY = 0.65
export PLACE_MAX_UTILIZATION = 75
export PLACE_SCAN_ENABLE = scan_en
# The scan_en tree (flow/scan_enable.tcl), read by the placement and tree stages: at most SCAN_TREE_LEAF
# SE pins on a leaf buffer, and at most SCAN_TREE_FANOUT buffers on each net above
export SCAN_TREE_LEAF = 24
export SCAN_TREE_FANOUT = 12
export PLACE_PORT_BUFFER = BUFx4_ASAP7_75t_L
export PLACE_SETUP_MARGIN = 0
