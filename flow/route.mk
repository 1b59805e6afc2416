# VIEWS AND BUILD
ROUTE_BUILD   = $(FLOW_BUILD)/route
FAST_LIBS     = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
TYP_LIBS      = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
RCX_RULES     = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
ROUTE_THREADS = 8

# TIMING REPAIR
SETUP_MARGIN     = 0.05
HOLD_MARGIN      = 0.02
SRAM_HOLD_MARGIN = 0.1

# GLOBAL ROUTE
ADJUST_METAL2  = 0.2
ADJUST_METAL3  = 0.1
ADJUST_UPPER   = 0.0
ANTENNA_MARGIN = 10

# FINISH
FINISH_FROM = 15_eco

# SIGN-OFF ECO
# Setup is repaired here with a margin of 0.2 ns, because the hold buffers and the reroute that follow the
# repair took 0.12 ns of setup back on the slowest paths.
SIGNOFF_ECO       = 17_signoff_eco
$(ROUTE_BUILD)/$(SIGNOFF_ECO).odb: private SETUP_MARGIN = 0.2

# HOLD ECO
# Hold is repaired on the routed block at the three corners, with the kit's cell Liberty and the sign-off's
# parasitics of the block. The target is the least hold slack that release 1.0 signed off. The margin above
# it covers the new cells' nets, which the repair only estimates. No hold cell may take setup at slow below
# the setup margin, which release 1.1 set 10 ps under the slack of its start.
HOLD_ECO              = 18_hold_eco
HOLD_ECO_TARGET       = 0.035
HOLD_ECO_MARGIN       = 0.045
HOLD_ECO_SETUP_MARGIN = 0.229
HOLD_ECO_SIGNOFF      = $(ROUTE_BUILD)/hold_eco_signoff
HOLD_ECO_PARASITICS   = $(HOLD_ECO_SIGNOFF)/parasitics

# RELEASE 1.3 BLOCK
# The sign-off's frozen check compares the outline, ports, pins and pin order with the routed block of release
# 1.3, built again from its commit in a folder of its own. The two metal-only changes of releases 1.4 and 1.5
# kept all four, as their own frozen checks showed.
START_COMMIT = 4d21afe
START_BUILD  = build/release_1.3
START_LAYOUT = $(START_BUILD)/batiste_fmt_1.3.def
ECO_START    = $(START_BUILD)/source/build/flow/route/18_hold_eco

# FINAL BLOCK
FINAL_STAGE   = $(HOLD_ECO)
FINAL_NETLIST = $(ROUTE_BUILD)/$(DESIGN)_final.v

# GDS
CELL_GDS    = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
MACRO_GDS   = $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)
LAYER_MAP   = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
