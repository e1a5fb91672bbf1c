# Command lines of the project's own sign-off scripts (Poppy for the scan shift, laypnr for timing)

PNR_DIR ?= build/pnr
CHECKS_DIR ?= build/checks
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 1800

# final layout, or an earlier stage given on the command line
CHECK_NETLIST ?= $(PNR_DIR)/6_final.v
CHECK_CHAINS ?= $(SCAN_CHAINS)
CHECK_DB ?= $(PNR_DIR)/6_final.odb
CHECK_SPEF_SLOW ?=
CHECK_SPEF_FAST ?=

CHECK_CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v
CHECK_MACRO_MODELS = macros/fakeram_256x128.sv macros/$(COEF_BUFFER).sv

.PHONY: checks scan-shift skew slvt network scan-enable leakage path-classes fix-room

checks: scan-shift skew slvt network scan-enable

# scan shift through every chain with rst_n at 0 and at 1, four-state, without cell delays
CHECK_SCAN_DIR = $(CHECKS_DIR)/scan

scan-shift:
	mkdir -p $(CHECK_SCAN_DIR)
	python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	    --lef $(CELL_LEFS) $(MACRO_LEFS) --models $(CHECK_CELL_MODELS) --work $(CHECK_SCAN_DIR) --timeout $(CHECK_TIMEOUT) \
	    --simulate "poppy sim -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS) --top scan_shift_tb \
	        $(CHECK_SCAN_DIR)/cells.v $(CHECK_MACRO_MODELS) $(CHECK_NETLIST) scripts/scan_shift_tb.sv \
	        +stimulus=$(CHECK_SCAN_DIR)/stimulus.mem"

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

# the coefficient buffers' pins and s_coef_tready by name, setup at SS and hold at FF
.PHONY: coef-paths
coef-paths:
	$(call corner_sessions,scripts/coef_paths.tcl,$(CHECKS_DIR)/coef_paths)

# worst slack of the core clock's paths by class, a report for the runs records; an earlier stage is
# given by CHECK_DB
path-classes:
	$(call corner_sessions,scripts/path_classes.tcl,$(CHECKS_DIR)/path_classes)
	grep -h "^  " $(CHECKS_DIR)/path_classes/slow.log $(CHECKS_DIR)/path_classes/fast.log

# setup slack of the registers that each class of metal fix would touch, a report for the runs records
fix-room:
	$(call corner_sessions,scripts/fix_room.tcl,$(CHECKS_DIR)/fix_room)
	for corner in slow fast; do echo "$$corner"; sed -n '/^group /,/^checks done/p' $(CHECKS_DIR)/fix_room/$$corner.log; done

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

# logic power at TT with both clocks running and no traffic, from a simulation of the final netlist
IDLE_PNR ?= $(PNR_DIR)
IDLE_DIR ?= build/idle
IDLE_SEED ?= 1
IDLE_MACRO_MW = $(shell python3 -c 'import tomllib; limits = tomllib.load(open("signoff/$(TOP).limits.toml", "rb")); \
    print(" ".join(f"{name} {mw}" for name, mw in limits["power"]["macro_mw"].items()))')

.PHONY: idle-power
idle-power:
	mkdir -p $(IDLE_DIR)
	rm -f $(IDLE_DIR)/idle.vcd $(IDLE_DIR)/idle_power.tsv
	python3 -c 'import sys; sys.path.insert(0, "scripts"); from scan_shift import KIT_SUFFIX, write_models; \
	    from netlist import Netlist; masters = {i.master for i in Netlist(sys.argv[1]).instances.values()}; \
	    missing = write_models({m for m in masters if KIT_SUFFIX.search(m)}, sys.argv[3:], sys.argv[2]); \
	    sys.exit(f"no kit model for {missing}" if missing else 0)' $(IDLE_PNR)/6_final.v $(IDLE_DIR)/cells.v $(CHECK_CELL_MODELS)
	poppy sim -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS) --two-state=random:$(IDLE_SEED) \
	    --two-state-module $(TOP) --top idle_tb $(IDLE_DIR)/cells.v $(CHECK_MACRO_MODELS) $(IDLE_PNR)/6_final.v \
	    scripts/idle_tb.sv +vcd=$(IDLE_DIR)/idle.vcd > $(IDLE_DIR)/idle_sim.log 2>&1 || { tail -20 $(IDLE_DIR)/idle_sim.log; false; }
	grep "^IDLE PASS" $(IDLE_DIR)/idle_sim.log
	IDLE_DB=$(IDLE_PNR)/6_final.odb IDLE_SPEF=$(IDLE_PNR)/6_final_slow.spef IDLE_VCD=$(IDLE_DIR)/idle.vcd \
	    IDLE_SCOPE=idle_tb/dut IDLE_MACRO_MW="$(IDLE_MACRO_MW)" REPORT_DIR=$(IDLE_DIR) \
	    laypnr -no_splash -threads $(CHECK_THREADS) -exit scripts/idle_power.tcl > $(IDLE_DIR)/idle_power.log 2>&1 || \
	    { tail -20 $(IDLE_DIR)/idle_power.log; false; }
	grep "^idle power:" $(IDLE_DIR)/idle_power.log
