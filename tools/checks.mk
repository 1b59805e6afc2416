# HOOKS OF THE PROJECT CHECKS
NETLIST_SIM  = tools/netlist_sim.sh
LAYOUT_CHECK = tools/layout_check.sh
