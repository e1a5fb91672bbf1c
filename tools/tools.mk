# Command lines of synthesis (gatesyn), layout (laypnr) and equivalence (eqcheck)

export SYNTH_THREADS ?= 8

# laypnr's own options for procedures of the layout scripts
export LAYOUT_HOOKS ?= tools/hooks.tcl

# synthesis
define synthesize
RTL_DEFINES='$(RTL_DEFINES)' \
    gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(SDC_FILE) $(RTL_FILES) \
    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; false; }
endef

# one layout stage, with $(1) the script in flow/, $(2) the input and $(3) the output name
define layout_stage
STAGE_IN=$(2) STAGE_OUT=$(PNR_DIR)/$(3) REPORT_DIR=$(PNR_DIR)/reports \
    laypnr -no_splash -threads $(PNR_THREADS) -exit flow/$(1).tcl \
    > $(PNR_DIR)/$(3).log 2>&1 || { tail -30 $(PNR_DIR)/$(3).log; false; }
endef

# CI gate on the layout tool's reports
define check_flow
tools/check_flow.sh $(SYNTH_DIR) $(PNR_DIR)
endef

# equivalence of the placed netlist and the RTL, with $(1) the layout database
# eqcheck refuses paths through links and inputs in its working folder, so it runs in the real folder
# with its inputs one level below.
comma := ,
EQ_LIBERTY = $(subst ' ','$(comma) ',$(patsubst %,'%',$(SLOW_LIBS)))

define equivalence
rm -rf $(EQ_DIR)/in $(EQ_DIR)/job.yaml $(EQ_DIR)/report.json $(EQ_DIR)/eqcheck.log
mkdir -p $(EQ_DIR)/in
EQ_LAYOUT=$(1) EQ_NETLIST=$(EQ_DIR)/in/net.v laypnr -no_splash -exit tools/eq/netlist.tcl \
    > $(EQ_DIR)/netlist.log 2>&1 || { tail -20 $(EQ_DIR)/netlist.log; false; }
gatesyn ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
    --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(addprefix -D ,$(RTL_DEFINES)) $(RTL_FILES) \
    > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; false; }
cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
sed "s|@LIBERTY@|$(EQ_LIBERTY)|" tools/eq/job.yaml > $(EQ_DIR)/job.yaml
cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1 || { tail -20 eqcheck.out; false; }
tail -1 $(EQ_DIR)/eqcheck.out
endef

# hand-off SDC of one mode, with $(1) the constraints and $(2) the file written
define handoff_sdc
STAGE_IN=$(PNR_DIR)/6_final.odb SPEF_SLOW=$(PNR_DIR)/6_final_slow.spef SPEF_FAST=$(PNR_DIR)/6_final_fast.spef \
    HANDOFF_SOURCE='$(1)' HANDOFF_SDC=$(2) \
    laypnr -no_splash -threads $(PNR_THREADS) -exit flow/handoff_sdc.tcl > $(basename $(2)).log 2>&1 || \
    { tail -30 $(basename $(2)).log; rm -f $(2); false; }
endef

# Liberty view, with $(1) func or shift and $(2) slow or fast
define write_views
STAGE_IN=$(PNR_DIR)/6_final.odb VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SDC=$(VIEWS_DIR)/$(TOP)_$(1)_model.sdc \
    VIEW_SPEF=$(PNR_DIR)/6_final_$(2).spef VIEWS_DIR=$(VIEWS_DIR) \
    laypnr -no_splash -threads $(PNR_THREADS) -exit flow/views.tcl > $(VIEWS_DIR)/views_$(1)_$(2).log 2>&1 || \
    { tail -30 $(VIEWS_DIR)/views_$(1)_$(2).log; false; }
endef

# abstract LEF as the layout tool writes it, with $(1) the file written
define write_abstract
STAGE_IN=$(PNR_DIR)/6_final.odb ABSTRACT_LEF=$(1) \
    laypnr -no_splash -threads $(PNR_THREADS) -exit tools/abstract.tcl > $(VIEWS_DIR)/abstract.log 2>&1 || \
    { tail -30 $(VIEWS_DIR)/abstract.log; rm -f $(1); false; }
endef

# the views read back, with $(1) slow or fast, $(2) netlist or model, and $(3) the model's mode
define read_views
VIEW_CORNER=$(1) READ_AS=$(2) VIEW_MODE=$(3) VIEWS_DIR=$(VIEWS_DIR) READ_DIR=$(VIEWS_READ_DIR) TOP=$(TOP) \
    laypnr -no_splash -threads $(PNR_THREADS) -exit scripts/read_views.tcl \
    > $(VIEWS_READ_DIR)/$(2)$(if $(3),_$(3))_$(1).log 2>&1 || \
    { tail -30 $(VIEWS_READ_DIR)/$(2)$(if $(3),_$(3))_$(1).log; false; }
endef

# trial parent routed against the abstract, with $(1) the LEF and $(2) the folder
define parent_route
ABSTRACT_LEF=$(1) PARENT_DIR=$(2) \
    laypnr -no_splash -threads $(PNR_THREADS) -exit flow/parent.tcl > $(2)/parent.log 2>&1 || \
    { tail -30 $(2)/parent.log; false; }
endef
