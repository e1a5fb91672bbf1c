# Final database, DEF, netlist, parasitics and constraints

set ::clock_tree_built 1
source flow/read_corners.tcl
add_shift_mode
set reports $::env(REPORT_DIR)
set out $::env(STAGE_OUT)

# The routing obstructions of the slot and over the pin columns guided this layout's router only, and are no
# part of the block.
source flow/slot_room.tcl
source flow/pin_columns.tcl
set block [ord::get_db_block]
set slot {}
foreach box [concat [slot_boxes $block] [pin_column_boxes $block]] {
    dict set slot $box 1
}
set removed 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $slot $key]} {
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
}
if {$removed != [dict size $slot]} {
    error "final: $removed of the [dict size $slot] routing obstructions of the slot and the pin columns found"
}
puts "final: $removed routing obstructions of the slot and the pin columns removed, [llength [$block getObstructions]] others kept"

# checks
check_placement -verbose -report_file_name $reports/final_legality.rpt
check_power_grid -net VDD -error_file $reports/final_vdd.rpt
check_power_grid -net VSS -error_file $reports/final_vss.rpt
set report [open $reports/final_checks.rpt w]
puts $report "antenna violations [check_antennas -report_file $reports/final_antennas.rpt]"
close $report

# The database and the DEF are written before extraction, which drops the router's patches.
write_db $out.odb
write_def $out.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $out.v
write_sdc -mode func $out.sdc
write_sdc -mode shift ${out}_shift.sdc
drt::check_drc -output_file $reports/final_drc.rpt

# parasitics
# The kit has one set of wire values, so both corners get the same extraction under their own name.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef ${out}_slow.spef
file copy -force ${out}_slow.spef ${out}_fast.spef
read_spef ${out}_slow.spef

source flow/timing_report.tcl
timing_report final
