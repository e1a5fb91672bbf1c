# Sign-off of the block, shared by the layout from RTL and the metal-only change of release 1.4.1

[vars]
grade = ""
build = "build"
clk_period = "889"
views = "views"
synth = "$build/synth"
final = "$build/pnr/6_final"
# release 1.4's final layout of the grade, the start of the metal-only change (make base)
base = "build/base_1_4/build/pnr"
# The workload runs clk at the grade's period, which the bench takes from its first +period_ns.
power_workload = "test=workload +period_ns=0.889"
# Each grade's bounds on the area (fill and taps aside) and logic power at TT on the workload of the cells
# that serve the function. The spare cells are counted in sign-off's cell area, so its goal allows their
# budget on top: 2% of the function's bound (specification, section Spare cells and metal changes).
cell_area_max_um2 = "6440"
spare_area_max_um2 = "128.8"
logic_power_max_mw = "16.6"
# The drop of the 1.25 GHz grade's run is held lower, so that the SRAM estimates scaled to its clock stay
# within the specification's 2% (section Speed grade 1.25 GHz, Power and drop).
ir_drop_max_pct = "2.0"

[files]
synth = "$synth/cranberry_sic.v"
def = "$final.def"
gds = "$final.gds"

[power]
workload = "$power_workload"

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and the scan_mode gates on scan_in and scan_out are stitched after global placement"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1"]
modes = ["func"]
reason = "rst_n is an asynchronous input and reaches only its synchronizer; the scan bypass is held off in func"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1"]
modes = ["func"]
reason = "presetn is an asynchronous input and reaches only its synchronizer; the scan bypass is held off in func"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2"]
reason = "the synchronized core reset tells the APB side that the core is in reset, through a two-flop synchronizer in pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req", "u_apb_bridge.ack", "u_sequencer.core_irq"]
reason = "four-phase request and acknowledge of the APB bridge, and the interrupt level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.reg_addr", "u_apb_bridge.reg_wdata", "u_apb_bridge.reg_write"]
reason = "held in pclk flops for the whole transfer; the core uses them only in the cycle of reg_access, the synchronized request's rising edge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.read_hold", "u_apb_bridge.error_hold"]
reason = "held in core flops until the acknowledge has crossed; the APB side takes them only after its synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]",
         "pwdata[7]", "pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]",
         "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]",
         "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "registers are word-addressed, so paddr[1:0] are ignored, and no register field is wider than SEGMENT.last_prb's 7 bits, which leaves pwdata[31:7] unstored"

# a stored pwdata bit left unread in the final layout
[[fault]]
name = "pwdata_bit_unread"
build = "python3 tests/faults/pwdata_bit_unread.py $final.def"
fails = "structure"

# hand-off views kept in views/ (make update-views), equal to the ones that make views writes
[[rebuilt]]
committed = "$views/cranberry_sic.lef"
built = "$build/views/cranberry_sic.lef"

[[rebuilt]]
committed = "$views/cranberry_sic_func_slow.lib"
built = "$build/views/cranberry_sic_func_slow.lib"

[[rebuilt]]
committed = "$views/cranberry_sic_func_fast.lib"
built = "$build/views/cranberry_sic_func_fast.lib"

[[rebuilt]]
committed = "$views/cranberry_sic_shift_slow.lib"
built = "$build/views/cranberry_sic_shift_slow.lib"

[[rebuilt]]
committed = "$views/cranberry_sic_shift_fast.lib"
built = "$build/views/cranberry_sic_shift_fast.lib"

[[rebuilt]]
committed = "$views/cranberry_sic_func.sdc"
built = "$build/views/cranberry_sic_func.sdc"

[[rebuilt]]
committed = "$views/cranberry_sic_shift.sdc"
built = "$build/views/cranberry_sic_shift.sdc"

# faults in the saturation count and the register map of version 2
[[fault]]
patch = "tests/faults/sat_flag_i_only.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/sat_flag_at_32767.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/sat_running_kept_at_tlast.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/sat_running_kept_at_restart.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/sat_update_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/sat_tlast_flag_lost.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/id_version_1.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/sat_count_unmapped.patch"
fails = "bench"

# faults in seg_sat and the interrupt registers of version 3
[[fault]]
patch = "tests/faults/id_version_2.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/seg_sat_every_end.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/seg_sat_early.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/seg_sat_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/seg_sat_clear_wins.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/seg_sat_not_in_irq.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/seg_sat_irq_unmasked.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/seg_sat_enable_not_written.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/seg_sat_enable_not_read.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/seg_sat_status_not_read.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/seg_sat_reset_lost.patch"
fails = "bench"

# bits of SAT_COUNT left out of seg_sat's compare
[[fault]]
patch = "tests/faults/seg_sat_low_bits.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/seg_sat_skips_bit_7.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/seg_sat_skips_top_bit.patch"
fails = "bench"

# bounds of the grade's targets that sign-off figures give
[[goal]]
figure = "cell_area_headroom_um2"
value = "$cell_area_max_um2 + $spare_area_max_um2 - cell_area_um2"
min = 0

[[goal]]
figure = "logic_power_headroom_mw"
value = "$logic_power_max_mw - (power_mw - macro_power_mw)"
min = 0

[[goal]]
figure = "ir_drop_headroom_pct"
value = "$ir_drop_max_pct - ir_drop_pct"
min = 0
