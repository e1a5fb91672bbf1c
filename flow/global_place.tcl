# Global placement, timing driven

source flow/read_design.tcl

global_placement -timing_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    > $::env(REPORT_DIR)/global_place_checks.rpt
report_worst_slack -max > $::env(REPORT_DIR)/global_place_slack.rpt
report_tns >> $::env(REPORT_DIR)/global_place_slack.rpt

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
