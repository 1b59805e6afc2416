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

# METAL-ONLY ECO
# Release 1.4 is the routed block of release 1.3 with the change file's cells taken from the spares and their
# nets routed again. The all-layer path up to the hold ECO stays buildable from the same RTL, with a netlist of
# its own.
METAL_ECO    = 19_metal_eco
ECO_CHANGES  = flow/eco/fail_mask.eco
START_COMMIT = 4d21afe
START_BUILD  = build/release_1.3
START_LAYOUT = $(START_BUILD)/batiste_fmt_1.3.def
ECO_START    = $(START_BUILD)/source/build/flow/route/18_hold_eco
$(ROUTE_BUILD)/$(HOLD_ECO).odb: private FINAL_NETLIST = $(ROUTE_BUILD)/$(DESIGN)_all_layers.v
$(ROUTE_BUILD)/$(METAL_ECO).odb: private FINAL_NETLIST = $(ROUTE_BUILD)/$(DESIGN)_1.4.v

# BRIDGE ECO
# Release 1.5 is the routed block of release 1.4, checked against that release's DEF checksum, with the second
# change file's cells taken from the spares left. The stage is the same procedure with its own change file, and
# its reports and paths cover the new nets alone (eco_bridge_*).
BRIDGE_ECO     = 20_bridge_eco
BRIDGE_CHANGES = flow/eco/bridge_once.eco
RELEASE_SUM    = flow/eco/release_1.4.sha256
ECO_NETS       = eco_*
$(ROUTE_BUILD)/$(BRIDGE_ECO).odb: private METAL_ECO = $(BRIDGE_ECO)
$(ROUTE_BUILD)/$(BRIDGE_ECO).odb: private ECO_START = $(ROUTE_BUILD)/19_metal_eco
$(ROUTE_BUILD)/$(BRIDGE_ECO).odb: private ECO_CHANGES = $(BRIDGE_CHANGES)
$(ROUTE_BUILD)/$(BRIDGE_ECO).odb: private ECO_NETS = eco_bridge_*

# FINAL BLOCK
FINAL_STAGE   = $(BRIDGE_ECO)
FINAL_NETLIST = $(ROUTE_BUILD)/$(DESIGN)_final.v

# GDS
CELL_GDS    = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
MACRO_GDS   = $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)
LAYER_MAP   = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
