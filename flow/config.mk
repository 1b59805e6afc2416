DESIGN       = batiste_fmt
FLOW_BUILD   = build/flow
THREADS      = 4
KIT          = $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS       = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

# LIBRARIES AND VIEWS
# The layout reads the technology LEF that sign-off reads, whose via rules differ in name from the kit's copy, so
# that the DEF of every stage reads back there. Layer widths and spacings are the same in both.
PLATFORM     = $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF     = $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF     = $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
MACRO_LEFS   = $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
SLOW_LIBS    = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
RC_FILE      = $(PLATFORM)/setRC.tcl
FUNC_SDC     = constraints/$(DESIGN)_func.sdc

# SYNTHESIS
# Empty keeps the RTL's own depth; a value here overrides it in synthesis and in the equivalence reference.
COMPARE_DEPTH =

# SETUP
SIGNAL_LAYERS = Metal2-Metal5

# FLOORPLAN
# The outline that chip integration places is the die, a 1.6:1 rectangle. The core inside it was derived from
# 52% utilization on the netlist of the RTL freeze (commit 6536028) and is frozen since, so that a later change
# of the netlist's area never moves it. The east and west margins are the whole sites nearest CORE_MARGIN, and
# the north and south margins are the whole rows that bring the die closest to DIE_ASPECT.
CORE_UTILIZATION = 52
DIE_ASPECT       = 1.6
CORE_MARGIN      = 25
CORE_WIDTH       = 1962.72
CORE_HEIGHT      = 1228.50

# MACROS
MACRO_HALO         = 10
NORTH_PIN_GAP      = 240
DECISION_CHANNEL   = 200
MIDDLE_GAP         = 160
FORMATTER_BAND     = 170
TIMING_SET_GAP     = 30
WEST_PASSAGE       = 30
SIDE_CHANNEL_BLOCKAGE    = 250
STACKED_CHANNEL_BLOCKAGE = 150

# PINS
# Every pin stands where the routed block of release 1.3 has it, from a list written from that block.
PIN_LIST           = flow/pins_1.3.txt

# POWER GRID
CORE_STRAP_PITCH   = 75.6
MACRO_STRAP_PITCH  = 12

# PLACEMENT
PLACE_DENSITY      = 0.62
PLACE_SEED         = 1

# TIE CELLS
# Tied SRAM pins of one value share a tie cell, up to the fanout limit, within a span along the macro edge.
TIE_FANOUT         = 8
TIE_SPAN           = 60

# SPARE CELLS
# Full groups stand on a diagonal lattice of this Manhattan reach, each moved by up to SPARE_SHIFT um to the
# freest room nearby. A register left farther than the reach less the spread from every group gets a group of
# its own, since the reach is measured to the group's farthest cell. After legalization a register still beyond
# the reach less the drift gets one too, which leaves room for the moves of the later stages.
SPARE_LATTICE      = 115
SPARE_REACH        = 150
SPARE_SPREAD       = 30
SPARE_SHIFT        = 24
SPARE_DRIFT        = 8

# SCAN
SCAN_CHAINS        = 8
SCAN_REG_CHAIN     = 7
SYNC_FIRST_STAGE   = *.meta*

# Left empty, so the chains are stitched afresh from the leaf groups of the clock tree. A list of chains named here
# would keep that order flop for flop instead. The spare registers are in no chain.
SCAN_CHAIN_ORDER   =
