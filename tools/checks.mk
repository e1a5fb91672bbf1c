# Command lines of the project's own sign-off scripts (Poppy for the scan shift, laypnr for timing)

PNR_DIR ?= build/pnr
CHECKS_DIR ?= build/checks
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 1800

# final layout, or an earlier stage given on the command line
CHECK_NETLIST ?= $(PNR_DIR)/6_final.v
CHECK_CHAINS ?= $(PNR_DIR)/3_2_scan_stitch.chains
CHECK_DB ?= $(PNR_DIR)/6_final.odb
CHECK_SPEF_SLOW ?=
CHECK_SPEF_FAST ?=

CHECK_CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v
CHECK_MACRO_MODELS = macros/fakeram_256x128.sv macros/fakeregfile_64x64.sv

.PHONY: checks scan-shift skew slvt network scan-enable leakage

checks: scan-shift skew slvt network scan-enable

# scan shift through every chain, four-state, without cell delays
CHECK_SCAN_DIR = $(CHECKS_DIR)/scan

scan-shift:
	mkdir -p $(CHECK_SCAN_DIR)
	python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	    --lef $(CELL_LEFS) $(MACRO_LEFS) --models $(CHECK_CELL_MODELS) --work $(CHECK_SCAN_DIR) --timeout $(CHECK_TIMEOUT) \
	    --simulate "poppy sim -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS) --top scan_shift_tb \
	        $(CHECK_SCAN_DIR)/cells.v $(CHECK_MACRO_MODELS) $(CHECK_NETLIST) scripts/scan_shift_tb.sv \
	        +stimulus=$(CHECK_SCAN_DIR)/stimulus.mem +response=$(CHECK_SCAN_DIR)/response.txt"

# SLVT share of the final netlist
slvt:
	python3 scripts/slvt_share.py --netlist $(CHECK_NETLIST)

# one timing session a corner, both at once, with $(1) the script, $(2) its folder and $(3) the
# constraints if not the functional mode's
define corner_sessions
mkdir -p $(2)
rm -f $(2)/slow.log $(2)/fast.log $(2)/slow.spef $(2)/fast.spef
for corner in slow fast; do \
    spef=$(CHECK_SPEF_SLOW); [ $$corner = fast ] && spef=$(CHECK_SPEF_FAST); \
    ( CHECK_CORNER=$$corner CHECK_DB=$(CHECK_DB) CHECK_SDC=$(or $(3),constraints/func.sdc) CHECK_SPEF=$$spef CHECK_WORK=$(2) \
        timeout $(CHECK_TIMEOUT) laypnr -no_splash -threads $$(($(CHECK_THREADS) / 2)) -exit $(1) \
        > $(2)/$$corner.log 2>&1 || echo "FAIL $$corner session: exit $$?" >> $(2)/$$corner.log ) & \
done; wait
python3 scripts/summary.py $(2)/slow.log $(2)/fast.log
endef

# clock skew over the core registers and the macros' clock pins
skew:
	$(call corner_sessions,scripts/clock_skew.tcl,$(CHECKS_DIR)/skew)

# reduction and broadcast path group
network:
	$(call corner_sessions,scripts/network_group.tcl,$(CHECKS_DIR)/network)

# scan_en tree against its budget in the shift mode
scan-enable:
	$(call corner_sessions,scripts/scan_enable.tcl,$(CHECKS_DIR)/scan_enable,constraints/shift.sdc)

# leakage at SS with the workload's activity of a sign-off run
leakage:
	mkdir -p $(POWER_DIR)
	STAGE_IN=$(POWER_PNR)/6_final.odb SPEF_SLOW=$(POWER_PNR)/6_final_slow.spef \
	    ACTIVITY_FILE=$(POWER_SIGNOFF)/activity/activity.tcl REPORT_DIR=$(POWER_DIR) \
	    laypnr -no_splash -threads $(CHECK_THREADS) -exit scripts/leakage.tcl > $(POWER_DIR)/leakage.log 2>&1 || \
	    { tail -5 $(POWER_DIR)/leakage.log; false; }
