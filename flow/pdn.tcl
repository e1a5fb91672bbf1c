# Power grid

source flow/read_design.tcl

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# M1 and M2 rails along the rows, M5 to M7 straps for the cells, M8 and M9 straps for the block's supply,
# with the pins on M9.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(M5_WIDTH) -pitch $::env(M5_PITCH) -offset $::env(M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width $::env(M6_WIDTH) -pitch $::env(M6_PITCH) -offset $::env(M6_OFFSET)
add_pdn_stripe -grid core -layer M7 -width $::env(M7_WIDTH) -pitch $::env(M7_PITCH) -offset $::env(M7_OFFSET)
add_pdn_stripe -grid core -layer M8 -width $::env(M8_WIDTH) -pitch $::env(M8_PITCH) -offset $::env(M8_OFFSET)
add_pdn_stripe -grid core -layer M9 -width $::env(M9_WIDTH) -pitch $::env(M9_PITCH) -offset $::env(M9_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7, and between M8 and M9, stand closer than the kit's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(M6_M7_CUT_PITCH)
add_pdn_connect -grid core -layers {M7 M8}
# Likewise between M8 and M9, where the default array fails the GDS wire check.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(M8_M9_CUT_PITCH)

# macro grid
# The macros' supply pins are M4 strips running east to west, so M5 straps over each macro cross them,
# and the core's M6 straps pick those up.
define_pdn_grid -name macros -macro -cells [list $::env(STREAM_BUFFER) $::env(COEF_BUFFER)] \
    -halo $::env(MACRO_HALO)
add_pdn_stripe -grid macros -layer M5 -width $::env(MACRO_M5_WIDTH) -pitch $::env(MACRO_M5_PITCH) \
    -offset $::env(MACRO_M5_OFFSET)
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# checks
check_power_grid -net VDD -error_file $::env(REPORT_DIR)/pdn_vdd.rpt
check_power_grid -net VSS -error_file $::env(REPORT_DIR)/pdn_vss.rpt

# room of the released abstract
# A grade in a released block's slot keeps its wires out of what that block's abstract leaves the SoC's
# router, so that a SoC routed against it fits either. The obstructions are laid after the grid, whose
# straps there are the released block's own, guide this layout's router only, and the final stage
# removes them.
source flow/slot_room.tcl
puts "pdn: [add_slot_obstructions $block] routing obstructions of the slot"
source flow/pin_columns.tcl
puts "pdn: [add_obstructions $block [pin_column_boxes $block]] routing obstructions over the coefficient buffers' pin columns"

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
