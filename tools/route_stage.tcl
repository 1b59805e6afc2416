# The routing stages load the slow and the fast corner together, and the end checks then time the first one.
# The router holds no density, current density or preferred enclosure rule of the technology LEF, and says so
# at every call; those rules are left to the layout checks.
check_run -allow {STA-1556 DRT-9890} $::env(STAGE_CHECKS)
source $::env(STAGE_SCRIPT)
