# Tool commands of the flow. The Makefile names the steps, and this file says which program runs
# each one and how.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
OPENROAD ?= openroad
SIGNOFF ?= signoff

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
ASAP7 := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(ASAP7)/lib/NLDM
SLOW_LIBS := $(foreach flavour,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
    $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*))) $(LIB_DIR)/fakeram_256x128.lib

# The versions go into every stamp, so a new tool reruns the steps it runs.
GATESYN_VERSION := $(shell $(GATESYN) --version 2>/dev/null)
LAYPNR_VERSION := $(shell $(LAYPNR) -version 2>/dev/null)
EQCHECK_VERSION := $(shell $(EQCHECK) --version 2>/dev/null)

# Synthesis: $(call synthesize,OUT_DIR). Under --no-guess a constraint that matches nothing, or
# anything that synthesis would drop or guess, ends the run.
define synthesize
mkdir -p $(1)
$(GATESYN) --no-guess tools/synthesis.tcl $(1) $(SDC) $(RTL_INCLUDE) $(RTL) > $(1)/synth.log 2>&1 \
    || { tail -30 $(1)/synth.log; false; }
grep -h "FLOW-040\|PROOF-001" $(1)/synth.log
endef

# A layout stage: $(call layout,SCRIPT,INPUT[,CHECKS]) with INPUT the netlist (.v) or the database
# (.odb) and CHECKS those by which the run ends. --no-guess stops a stage at a constraint that matches
# nothing and at anything the router would otherwise drop or guess.
define layout
@mkdir -p $(BUILD)/logs
RESULTS=$(BUILD) THREADS=$(THREADS) SDC=$(SDC) $(if $(filter %.v,$(2)),NETLIST,DATABASE)=$(2) STAGE=flow/$(1).tcl \
    END_CHECKS='$(3)' $(LAYPNR) --no-guess -exit tools/layout_stage.tcl > $(BUILD)/logs/$(1).log 2>&1 \
    || { tail -30 $(BUILD)/logs/$(1).log; false; }
@grep -h "^floorplan:\|^power grid:\|^scan \|^slice placement:\|^placed design:\|The run ends" $(BUILD)/logs/$(1).log
endef

# Equivalence of the last netlist of the layout with the RTL: $(call equivalence,NETLIST)
# The checker refuses paths through links and inputs in its working folder, so it runs in the real
# folder with its inputs one folder below. Scan is compared with scan_en held at 0, and the scan
# outputs, which the RTL ties low, are taken off both sides.
define equivalence
rm -rf $(BUILD)/eqcheck && mkdir -p $(BUILD)/eqcheck/in
$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS)) -I $(RTL_INCLUDE) --remove-port scan_out \
    --findings $(BUILD)/eqcheck/in/reference.findings -o $(BUILD)/eqcheck/in/reference.v $(RTL) \
    > $(BUILD)/eqcheck/reference.log 2>&1 || { tail -20 $(BUILD)/eqcheck/reference.log; false; }
tclsh tools/remove_port.tcl $(1) $(BUILD)/eqcheck/in/netlist.v scan_out
cp -r $(BUILD)/synth/stages $(BUILD)/eqcheck/in/stages
@sed -e 's|@TOP@|$(DESIGN)|g' -e 's|@THREADS@|$(THREADS)|' \
    -e "s|@LIBERTY@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|" -e 's|,]|]|' tools/eqcheck.yaml > $(BUILD)/eqcheck/job.yaml
cd $$(realpath $(BUILD)/eqcheck) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
    || { tail -12 eqcheck.log | cut -c1-400; false; }
grep -o "Verdict: .*" $(BUILD)/eqcheck/eqcheck.log | cut -c1-200
endef

# Constraints and taps of the placed design: $(call early_signoff,DEF)
define early_signoff
$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(1)
endef

# The project's floorplan and scan check, on the open timer's reading of the DEF
define floorplan_check
FLOORPLAN_DEF=$(1) PLACED_DEF=$(2) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl
endef
