include = ["signoff/batiste_fmt.toml"]

# WORKLOAD POWER AT THE FAST CORNER
# The current density report takes the grid's currents at the corner where the supply, and with it every
# switching current, is highest.
[power]
corner = "fast_1p32V_m40C"
