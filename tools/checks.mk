# HOOKS OF THE PROJECT CHECKS
NETLIST_SIM  = tools/netlist_sim.sh
LAYOUT_CHECK = tools/layout_check.sh

# The router's estimate of coupling onto the nets ahead of set and reset pins, named net by net.
COUPLING_HOOK = tools/coupling_estimate.tcl
