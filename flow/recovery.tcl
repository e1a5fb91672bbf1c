# Threshold recovery on the routed database, with the routed stage's extraction

set ::clock_tree_built 1
source flow/read_corners.tcl
source flow/thresholds.tcl
add_shift_mode
set reports $::env(REPORT_DIR)

read_spef [file rootname $::env(STAGE_IN)].spef
file delete $reports/recovery_lowered.rpt
lower_thresholds $::env(ROUTE_THRESHOLD_MARGIN) $reports/recovery_lowered.rpt
raise_thresholds $::env(ROUTE_THRESHOLD_MARGIN) $::env(THRESHOLD_STEPS) $reports/recovery_thresholds.rpt

# The flavours share their layouts, so the wires and their extraction stay as routed.
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
file copy -force [file rootname $::env(STAGE_IN)].spef $::env(STAGE_OUT).spef

source flow/timing_report.tcl
timing_report recovery
