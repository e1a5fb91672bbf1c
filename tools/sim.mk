# Command lines of the project's own simulations (Poppy)

SIM_THREADS ?= 4
XCHECK_DIR ?= $(BUILD)/tb/xcheck
SIM_MACRO_MODELS = macros/fakeram_256x128.sv macros/$(COEF_BUFFER).sv

# The kit models its cells at regular threshold only. The LVT clock gate and AO22 that the RTL
# instantiates behave the same, so renamed copies of those models are made in the build folder.
ASAP7_SEQ_MODEL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ASAP7_AO_MODEL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v

.PHONY: xcheck sat-wrap

$(XCHECK_DIR)/asap7_seq_lvt.v: $(ASAP7_SEQ_MODEL)
	mkdir -p $(XCHECK_DIR)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(XCHECK_DIR)/asap7_ao_lvt.v: $(ASAP7_AO_MODEL)
	mkdir -p $(XCHECK_DIR)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

# four-state simulation from an unknown start, which must end with XCHECK PASS
xcheck: $(XCHECK_DIR)/asap7_seq_lvt.v $(XCHECK_DIR)/asap7_ao_lvt.v
	poppy sim -nospecify --threads $(SIM_THREADS) --top xcheck_tb $(addprefix -D ,$(RTL_DEFINES)) \
	    $(XCHECK_DIR)/asap7_seq_lvt.v $(XCHECK_DIR)/asap7_ao_lvt.v $(SIM_MACRO_MODELS) $(RTL_FILES) tb/xcheck_tb.sv \
	    > $(XCHECK_DIR)/xcheck.log 2>&1 || { tail -20 $(XCHECK_DIR)/xcheck.log; false; }
	grep "^XCHECK PASS" $(XCHECK_DIR)/xcheck.log

# saturation count bound assertion of the symbol egress unit, on the unit alone
# Poppy exits 1 on every $error, and the testbench makes the assertion fire on purpose, so the verdict is
# taken from the log by counting the messages of each step.
SAT_WRAP_DIR ?= $(BUILD)/tb/sat_wrap
SAT_WRAP_RTL ?= rtl/cranberry_sic_pkg.sv rtl/clock_gate.sv rtl/sym_egress.sv

$(SAT_WRAP_DIR)/asap7_seq_lvt.v: $(ASAP7_SEQ_MODEL)
	mkdir -p $(SAT_WRAP_DIR)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

sat-wrap: $(SAT_WRAP_DIR)/asap7_seq_lvt.v
	poppy sim -nospecify --threads $(SIM_THREADS) --top sat_wrap_tb \
	    $(SAT_WRAP_DIR)/asap7_seq_lvt.v $(SAT_WRAP_RTL) tb/sat_wrap_tb.sv > $(SAT_WRAP_DIR)/sat_wrap.log 2>&1; \
	    awk -v status=$$? -f tools/sat_wrap.awk $(SAT_WRAP_DIR)/sat_wrap.log
