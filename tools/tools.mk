# Tool commands of the flow. The Makefile names the steps, and this file says which program runs
# each one and how.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy
OPENROAD ?= openroad
SIGNOFF ?= signoff

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
ASAP7 := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(ASAP7)/lib/NLDM
SLOW_LIBS := $(foreach flavour,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
    $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*))) $(LIB_DIR)/fakeram_256x128.lib

# The versions go into every stamp, so a new tool reruns the steps it runs.
SYNTHESIS_VERSION := $(shell $(GATESYN) --version 2>/dev/null)
LAYOUT_VERSION := $(shell $(LAYPNR) -version 2>/dev/null)
EQUIVALENCE_VERSION := $(shell $(EQCHECK) --version 2>/dev/null)

# Files of the equivalence step beside its netlists
EQUIVALENCE_FILES := tools/eqcheck.yaml tools/remove_port.tcl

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
RESULTS=$(BUILD) THREADS=$(THREADS) SDC=$(SDC) LEVEL_SETTINGS=$(LEVEL_SETTINGS) $(if $(filter %.v,$(2)),NETLIST,DATABASE)=$(2) STAGE=flow/$(1).tcl \
    END_CHECKS='$(3)' $(LAYPNR) --no-guess --allow $(LAYOUT_ALLOW) $(LAYOUT_OPTIONS_$(1)) -exit tools/layout_stage.tcl \
    > $(BUILD)/logs/$(1).log 2>&1 || { tail -30 $(BUILD)/logs/$(1).log; false; }
@grep -h "^floorplan:\|^power grid:\|^scan \|^slice placement:\|^spare cells:\|^placed design:\|^placement repair:\|^clock tree:\|^route:\|^eco:\|^finish:\|The run ends" \
    $(BUILD)/logs/$(1).log
endef

# Messages that --no-guess lets pass. From the clock tree on, a stage loads both corners: the SRAM's
# one typical view is then read for each, the fast SIMPLE_RVT view has an extra arc on four XOR cells
# that the slow view lacks and that is left unused, and the end checks time the first corner where a
# command names none. The detailed router holds no metal density rules of the technology LEF, which
# belong to fill that the flow does not add. The repair on extracted wires checks antennas after each
# round, and the kit's LEF has no antenna rules to check them by.
LAYOUT_ALLOW := STA-1140:fakeram_256x128,STA-1122:asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407,STA-1556,DRT-9890,ANT-9700

# Router options of single stages, which go into their stamps. High effort takes the repairs further
# at placement and behind the clock tree, for about twice their time.
LAYOUT_OPTIONS_placement_repair := -effort high
LAYOUT_OPTIONS_clock_tree := -effort high

# Equivalence of the last netlist of the layout with the RTL: $(call equivalence,NETLIST). The
# synthesis stages are the hints, those of the build whose netlist the layout started from.
EQUIVALENCE_STAGES ?= $(SYNTH_BUILD)/synth/stages
# The checker refuses paths through links and inputs in its working folder, so it runs in the real
# folder with its inputs one folder below. Scan is compared with scan_en held at 0, and the scan
# outputs, which the RTL ties low, are taken off both sides.
define equivalence
rm -rf $(BUILD)/equivalence && mkdir -p $(BUILD)/equivalence/in
$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS)) -I $(RTL_INCLUDE) --remove-port scan_out \
    --findings $(BUILD)/equivalence/in/reference.findings -o $(BUILD)/equivalence/in/reference.v $(RTL) \
    > $(BUILD)/equivalence/reference.log 2>&1 || { tail -20 $(BUILD)/equivalence/reference.log; false; }
tclsh tools/remove_port.tcl $(1) $(BUILD)/equivalence/in/netlist.v scan_out
cp -r $(EQUIVALENCE_STAGES) $(BUILD)/equivalence/in/stages
@sed -e 's|@TOP@|$(DESIGN)|g' -e 's|@THREADS@|$(THREADS)|' \
    -e "s|@LIBERTY@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|" -e 's|,]|]|' tools/eqcheck.yaml > $(BUILD)/equivalence/job.yaml
cd $$(realpath $(BUILD)/equivalence) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
    || { tail -12 eqcheck.log | cut -c1-400; false; }
grep -o "Verdict: .*" $(BUILD)/equivalence/eqcheck.log | cut -c1-200
endef

# Constraints and taps of the placed design: $(call early_signoff,DEF)
define early_signoff
$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(1)
endef

# The project's floorplan and scan check, on the open timer's reading of the DEF:
# $(call floorplan_check,FLOORPLAN_DEF,PLACED_DEF[,GLOBAL_PLACE_DEF])
define floorplan_check
FLOORPLAN_DEF=$(1) PLACED_DEF=$(2) GLOBAL_PLACE_DEF=$(3) LEVEL_SETTINGS=$(LEVEL_SETTINGS) $(OPENROAD) -exit -no_init \
    scripts/check_floorplan.tcl
endef

# The project's checks of a routed DEF under the open timer: SLVT share, slice regions, and the clock
# tree, in a session for each mode since a port delay with a reference pin can't be read twice
define vt_share_check
CHECK_DEF=$(1) $(OPENROAD) -exit -no_init scripts/check_vt_share.tcl
endef

define slice_check
CHECK_DEF=$(1) SLICE_REPORT=$(BUILD)/logs/slice_regions.txt $(OPENROAD) -exit -no_init scripts/check_slice_regions.tcl
endef

define clock_report
for mode in func shift; do \
    CHECK_DEF=$(1) SDC=$(SDC) SIGNOFF_MODE=$$mode $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/report_clocks.tcl \
        > $(BUILD)/logs/clocks_$$mode.log 2>&1; status=$$?; \
    grep -h "^clocks:\|^PASS\|^FAIL\|^Error" $(BUILD)/logs/clocks_$$mode.log; \
    [ $$status -eq 0 ] || exit 1; \
done
endef

# GDS: $(call stream_gds,DEF,GDS). KLayout's Python module reads the DEF with the platform's layer
# map and the LEFs, and merges the cells' layouts; the SRAM has none and stays an empty cell.
STREAM_PYTHON ?= $(or $(PYTHON_EXE),python3)
STREAM_VERSION := $(shell $(STREAM_PYTHON) -c "import klayout.db; print(klayout.db.__version__)" 2>/dev/null)
define stream_gds
@mkdir -p $(BUILD)/logs
$(STREAM_PYTHON) flow/stream_gds.py --def $(1) --gds $(2) --tech $(ASAP7)/KLayout/asap7.lyt \
    --lef $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L R SL,--lef $(ASAP7)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
    --lef $(ASAP7)/lef/fakeram_256x128.lef --allow-empty 'fakeram_.*' \
    $(foreach flavour,L R SL,--cells $(ASAP7)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
    > $(BUILD)/logs/stream_gds.log 2>&1 || { tail -20 $(BUILD)/logs/stream_gds.log; false; }
@grep -h "^stream:" $(BUILD)/logs/stream_gds.log
endef

# Simulation of the project's own benches. The simulator runs in four states and exits 1 on $error
# and $fatal. A run passes only where the bench printed its PASS line, so one that is cut short or
# never starts fails, and SIM_TIMEOUT bounds its wall-clock time in seconds.
SIM_TIMEOUT ?= 300
CELL_MODELS := $(wildcard $(ASAP7)/verilog/stdcell/asap7sc7p5t_*.v) $(ASAP7)/verilog/stdcell/empty.v
SIM_OPTIONS = --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS) -I $(RTL_INCLUDE) \
    $(addprefix -v ,$(CELL_MODELS))

define simulation_result
@grep -E "^[a-z -]+: |^BENCH " $(1)
@grep -qE "^[a-z -]+: PASS|^BENCH PASS" $(1) && ! grep -q "^BENCH FAIL" $(1) || { echo "no PASS line in $(1)"; false; }
endef

# On the RTL: $(call simulate_rtl,LOG,TOP,FILES[,PLUSARGS])
define simulate_rtl
@mkdir -p $(dir $(1))
timeout $(SIM_TIMEOUT) $(POPPY) sim --top $(2) $(SIM_OPTIONS) $(3) $(4) > $(1) 2>&1 \
    || { echo "simulation failed with exit code $$?, log in $(1)"; grep -v "^ *Time:" $(1) | tail -20; false; }
$(call simulation_result,$(1))
endef

# On a netlist: $(call simulate_netlist,LOG,TOP,NETLIST,FILES[,PLUSARGS]), without timing and with
# GATE_LEVEL defined for the bench. The kit's cell models are RVT only, so the simulated copy of the
# netlist gives every LVT and SLVT cell the name of its RVT twin, whose function is the same.
define simulate_netlist
@mkdir -p $(dir $(1))
sed -E 's/^( +[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' $(3) > $(basename $(1)).v
timeout $(SIM_TIMEOUT) $(POPPY) sim --top $(2) $(SIM_OPTIONS) -nospecify -DGATE_LEVEL $(basename $(1)).v $(4) $(5) \
    > $(1) 2>&1 || { echo "simulation failed with exit code $$?, log in $(1)"; grep -v "^ *Time:" $(1) | tail -20; false; }
$(call simulation_result,$(1))
endef

# Hand-off views of the final layout: $(call write_views,LOG,CORNERS,MODE,PARTS), one router session
# for each corner or mode, with PARTS from abstract, netlists, model and constraints. The logs stay
# beside the views, so that a finished run's own folders are left as they were. A session ends on the
# level's VIEW_END_CHECKS. Without check_run, laypnr would end such a session on timed, setup, hold and
# limits alone, the checks that mimo_demod's views leave to sign-off (run 14 read -1.4 ps of hold at
# llr_ready at FF, sign-off +3.5 ps).
define write_views
@mkdir -p $(VIEWS)/logs
VIEWS=$(VIEWS) DATABASE=$(FINAL).odb SDC=$(SDC) THREADS=$(THREADS) LEVEL_SETTINGS=$(LEVEL_SETTINGS) \
    VIEW_CORNERS='$(2)' SIGNOFF_MODE=$(3) VIEW_PARTS='$(4)' STAGE=flow/views.tcl END_CHECKS='$(VIEW_END_CHECKS)' \
    $(LAYPNR) --no-guess --allow $(LAYOUT_ALLOW) -exit tools/layout_stage.tcl \
    > $(VIEWS)/logs/$(1).log 2>&1 || { tail -30 $(VIEWS)/logs/$(1).log; false; }
@grep -h "^views:\|The run ends" $(VIEWS)/logs/$(1).log
endef

# The views against the final DEF under the open timer: $(call check_views,LEF,CORNERS,LOG). At
# each corner one session times the routed block, and a fresh one reads the abstract LEF and the
# timing model into a small top level and compares them with it.
define check_views
@mkdir -p $(VIEWS)/logs
@for corner in $(2); do \
    VIEWS=$(VIEWS) CHECK_DEF=$(FINAL).def CHECK_CORNER=$$corner CHECK_SIDE=block LEVEL_SETTINGS=$(LEVEL_SETTINGS) \
        $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/check_views.tcl > $(VIEWS)/logs/$(3)_block_$$corner.log 2>&1 \
        || { tail -20 $(VIEWS)/logs/$(3)_block_$$corner.log; exit 1; }; \
    VIEWS=$(VIEWS) VIEWS_LEF=$(1) SDC=$(SDC) CHECK_DEF=$(FINAL).def CHECK_CORNER=$$corner CHECK_SIDE=model \
        LEVEL_SETTINGS=$(LEVEL_SETTINGS) \
        $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/check_views.tcl > $(VIEWS)/logs/$(3)_$$corner.log 2>&1; \
    status=$$?; \
    grep -h "^PASS\|^FAIL\|^timing:\|^Error" $(VIEWS)/logs/$(3)_$$corner.log; \
    [ $$status -eq 0 ] || exit 1; \
done
endef

# Unit proofs for the survivors of the mutant draw. SBY runs a job's tasks in the job's own folder,
# and fails where a task ends other than its expect option says, undecided included.
SBY ?= sby

# $(call formal_proof,DIR,JOB) with JOB in DIR beside its files
define formal_proof
cd $(1) && $(SBY) -f $(2) > sby.log 2>&1 || { grep -h "summary\|DONE\|ERROR" $(1)/sby.log | tail -20; false; }
grep -h "DONE" $(1)/sby.log
endef

# A unit's netlist, synthesized from CANDIDATE_FILES, against the reference of GOLDEN_FILES:
# $(call unit_equivalence,DIR,TOP,GOLDEN_FILES,CANDIDATE_FILES), with the job of the flow's check
define unit_equivalence
rm -rf $(1) && mkdir -p $(1)/in
$(GATESYN) ref --top $(2) $(addprefix --lib ,$(SLOW_LIBS)) -o $(1)/in/reference.v $(3) > $(1)/reference.log 2>&1 \
    || { tail -20 $(1)/reference.log; false; }
$(GATESYN) --top $(2) $(addprefix --lib ,$(SLOW_LIBS)) --registers keep --same-polarity --threads $(THREADS) \
    --stages $(1)/in/stages -o $(1)/in/netlist.v $(4) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; false; }
@sed -e 's|@TOP@|$(2)|g' -e 's|@THREADS@|$(THREADS)|' \
    -e "s|@LIBERTY@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|" -e 's|,]|]|' tools/eqcheck.yaml > $(1)/job.yaml
cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
    || { tail -12 eqcheck.log | cut -c1-400; false; }
grep -o "Verdict: .*" $(1)/eqcheck.log | cut -c1-200
endef

# $(call formal_proof_jobs,DIR,JOB,JOBS) as formal_proof, with at most JOBS tasks at a time
define formal_proof_jobs
cd $(1) && { $(SBY) -j $(3) -f $(2) > sby.log 2>&1 || { grep -h "summary\|DONE\|ERROR" sby.log | tail -20; false; }; }
grep -h "DONE" $(1)/sby.log
endef
