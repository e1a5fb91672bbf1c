# Cranberry-SIC scan shift mode of the layout stages (ps, fF)

source $::env(SHIFT_SDC_FILE)

# reset
# The layout stages hold rst_n at 1, where the test procedure holds it at 0. Every functional data path
# then stays live in this mode, so the layout is timed on all that the procedure's mode times and more.
# The released layouts were made so: at 0 the hold repair drops a buffer and the layouts differ. The clock
# gates' enables are left free again, as they were.
set_case_analysis 1 [get_ports rst_n]
unset_case_analysis [get_pins *u_icg/ENA]
