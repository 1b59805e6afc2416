# CHECKS THAT END THE CLOCK TREE AND ROUTING STAGES
$(ROUTE_BUILD)/10_clock_tree.odb $(ROUTE_BUILD)/10_1_control_trees.odb $(ROUTE_BUILD)/11_scan_order.odb: STAGE_CHECKS = clocked timed placement
$(ROUTE_BUILD)/12_timing_repair.odb: STAGE_CHECKS = clocked timed placement
$(ROUTE_BUILD)/13_global_route.odb:  STAGE_CHECKS = clocked timed placement
$(ROUTE_BUILD)/14_detail_route.odb:  STAGE_CHECKS = clocked timed placement routed
$(ROUTE_BUILD)/15_eco.odb:           STAGE_CHECKS = clocked timed placement routed
$(ROUTE_BUILD)/16_final.odb:         STAGE_CHECKS = clocked timed placement routed power_grid
$(ROUTE_BUILD)/$(SIGNOFF_ECO).odb:   STAGE_CHECKS = clocked timed placement routed power_grid
$(ROUTE_BUILD)/$(HOLD_ECO).odb:      STAGE_CHECKS = clocked timed placement routed power_grid

ROUTE_LAYOUT = STAGE_SCRIPT=$(STAGE_SCRIPT) STAGE_CHECKS="$(STAGE_CHECKS)" \
               laypnr -threads $(THREADS) -no_splash --no-guess -exit tools/route_stage.tcl

# Per-net layer ranges are the router's own command, so the stages take them from a hook.
export ROUTE_HOOK = tools/trunk_layers.tcl

# Without this option the router's hold repair also pads ends that meet the margin narrowly.
export HOLD_REPAIR_OPTIONS = -hold_missed_only

# HAND-OFF SESSIONS
# The timing models leave out the bounds between the two clocks, which end on clocks rather than pins
# (LPN-0006). That only makes the models tighter, so the message is let pass.
HANDOFF_LAYOUT = STAGE_SCRIPT=flow/handoff.tcl STAGE_CHECKS="clocked timed" \
                 laypnr -threads $(THREADS) -no_splash --no-guess --allow LPN-0006 -exit tools/stage.tcl
