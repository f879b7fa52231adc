# mimo_demod: synthesis, layout to GDS, and the checks that CI runs

DESIGN := mimo_demod
# A level is a layout of the top module: mimo_demod at the specification's outline, and
# mimo_demod_compact, the compact derivative, whose settings in flow/levels/ change some of
# flow/settings.tcl. Synthesis is shared.
LEVEL ?= $(DESIGN)
LEVELS := mimo_demod mimo_demod_compact
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL is one of $(LEVELS))
endif
LEVEL_SETTINGS := $(wildcard flow/levels/$(LEVEL).tcl)
BUILD ?= build/$(LEVEL)
SYNTH_BUILD := build/$(DESIGN)
SYNTH_NETLIST := $(SYNTH_BUILD)/synth/synth.v
THREADS ?= 4
RTL ?= $(sort $(wildcard rtl/*.v))
RTL_INCLUDE ?= rtl
SDC := constraints/$(DESIGN).sdc
SIGNOFF_CONFIG ?= signoff/$(LEVEL).toml
SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants
# The layout that the own checks and the views read, without its extension
FINAL ?= $(BUILD)/11_final
RELEASE_ROOT ?= build/releases

include tools/tools.mk

.PHONY: all synth floorplan scan_swap power_grid slices global_place spare_cells placed
.PHONY: signoff full-signoff picture picture-routed congestion-map model-tests rtl-checks equivalence early check-floorplan scan-shift four-state ci clean FORCE
.PHONY: repaired cts routed eco final gds check-vt-share check-slices report-clocks cell-kinds report-spares
.DELETE_ON_ERROR:

all: placed

# Content stamps
# A step reruns when the content of one of its inputs changes, not when a file is only touched:
# each stamp holds the sums of the step's inputs and is rewritten only when they differ.
define stamp
@mkdir -p $(@D)
@{ echo '$(1)'; sha256sum $(filter-out FORCE,$^); } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

LAYOUT_COMMON := tools/layout_stage.tcl tools/router_hooks.tcl flow/setup.tcl flow/settings.tcl $(LEVEL_SETTINGS) $(SDC) \
    /opt/signoff/sdc.tcl

$(SYNTH_BUILD)/stamps/synth: $(RTL) $(wildcard $(RTL_INCLUDE)/*.vh) $(SDC) /opt/signoff/sdc.tcl tools/synthesis.tcl FORCE
	$(call stamp,$(SYNTHESIS_VERSION) $(RTL))
$(BUILD)/stamps/floorplan: $(SYNTH_NETLIST) $(LAYOUT_COMMON) flow/floorplan.tcl $(wildcard flow/pins*.tcl) FORCE
	$(call stamp,$(LAYOUT_VERSION))
$(BUILD)/stamps/scan_swap: $(BUILD)/1_floorplan.odb $(LAYOUT_COMMON) flow/scan_swap.tcl FORCE
	$(call stamp,$(LAYOUT_VERSION))
$(BUILD)/stamps/power_grid: $(BUILD)/2_scan_swap.odb $(LAYOUT_COMMON) flow/power_grid.tcl FORCE
	$(call stamp,$(LAYOUT_VERSION))
$(BUILD)/stamps/slices: $(BUILD)/3_power_grid.odb $(LAYOUT_COMMON) flow/slice_placement.tcl FORCE
	$(call stamp,$(LAYOUT_VERSION))
$(BUILD)/stamps/global_place: $(BUILD)/4_slices.odb $(LAYOUT_COMMON) flow/global_placement.tcl FORCE
	$(call stamp,$(LAYOUT_VERSION))
$(BUILD)/stamps/spare_cells: $(BUILD)/5_global_place.odb $(LAYOUT_COMMON) flow/spare_cells.tcl FORCE
	$(call stamp,$(LAYOUT_VERSION) spares $(SPARES))
$(BUILD)/stamps/placed: $(BUILD)/5_spare_cells.odb $(LAYOUT_COMMON) flow/scan_stitch.tcl FORCE
	$(call stamp,$(LAYOUT_VERSION))
$(BUILD)/stamps/repaired: $(BUILD)/6_placed.odb $(LAYOUT_COMMON) flow/placement_repair.tcl flow/slice_groups.tcl FORCE
	$(call stamp,$(LAYOUT_VERSION) $(LAYOUT_OPTIONS_placement_repair))
$(BUILD)/stamps/cts: $(BUILD)/7_repaired.odb $(LAYOUT_COMMON) flow/clock_tree.tcl flow/slice_groups.tcl flow/port_hold.tcl FORCE
	$(call stamp,$(LAYOUT_VERSION) $(LAYOUT_OPTIONS_clock_tree))
$(BUILD)/stamps/routed: $(BUILD)/8_cts.odb $(LAYOUT_COMMON) flow/route.tcl flow/slice_groups.tcl flow/path_classes.tcl \
    flow/port_hold.tcl flow/route_knots.tcl FORCE
	$(call stamp,$(LAYOUT_VERSION) $(LAYOUT_OPTIONS_route))
$(BUILD)/stamps/eco: $(BUILD)/9_route.odb $(LAYOUT_COMMON) flow/eco.tcl flow/port_hold.tcl flow/route_knots.tcl \
    build/cell_cuts.tcl FORCE
	$(call stamp,$(LAYOUT_VERSION) $(LAYOUT_OPTIONS_eco))
$(BUILD)/stamps/final: $(BUILD)/10_eco.odb $(LAYOUT_COMMON) flow/finish.tcl FORCE
	$(call stamp,$(LAYOUT_VERSION) $(LAYOUT_OPTIONS_finish))
$(BUILD)/stamps/gds: $(FINAL).def flow/stream_gds.py FORCE
	$(call stamp,$(STREAM_VERSION))
$(BUILD)/stamps/equivalence: $(BUILD)/6_placed.v $(SYNTH_NETLIST) $(RTL) $(EQUIVALENCE_FILES) FORCE
	$(call stamp,$(SYNTHESIS_VERSION) $(EQUIVALENCE_VERSION))

# V0 cuts of the kit's cells, which the eco stage's M1 checks read (generated, not committed)
CELL_GDS := $(foreach flavour,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
build/cell_cuts.tcl: scripts/cell_cuts.py $(CELL_GDS)
	@mkdir -p $(@D)
	$(STREAM_PYTHON) scripts/cell_cuts.py $@ $(CELL_GDS)

# Synthesis, shared by the levels
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(SYNTH_BUILD)/stamps/synth
	$(call synthesize,$(SYNTH_BUILD)/synth)

# Layout, one database and DEF a stage
floorplan: $(BUILD)/1_floorplan.odb
$(BUILD)/1_floorplan.odb: $(BUILD)/stamps/floorplan
	$(call layout,floorplan,$(SYNTH_NETLIST))

scan_swap: $(BUILD)/2_scan_swap.odb
$(BUILD)/2_scan_swap.odb: $(BUILD)/stamps/scan_swap
	$(call layout,scan_swap,$(BUILD)/1_floorplan.odb)

power_grid: $(BUILD)/3_power_grid.odb
$(BUILD)/3_power_grid.odb: $(BUILD)/stamps/power_grid
	$(call layout,power_grid,$(BUILD)/2_scan_swap.odb)

slices: $(BUILD)/4_slices.odb
$(BUILD)/4_slices.odb: $(BUILD)/stamps/slices
	$(call layout,slice_placement,$(BUILD)/3_power_grid.odb)

global_place: $(BUILD)/5_global_place.odb
$(BUILD)/5_global_place.odb: $(BUILD)/stamps/global_place
	$(call layout,global_placement,$(BUILD)/4_slices.odb)

# Spare cells for changes in metal alone after sign-off, by level. Without them the stage copies the
# global placement unchanged.
SPARES_mimo_demod := 1
SPARES_mimo_demod_compact := 1
SPARES := $(SPARES_$(LEVEL))

spare_cells: $(BUILD)/5_spare_cells.odb
$(BUILD)/5_spare_cells.odb $(BUILD)/5_spare_cells.def &: $(BUILD)/stamps/spare_cells
ifeq ($(SPARES),1)
	$(call layout,spare_cells,$(BUILD)/5_global_place.odb,placement)
else
	cp $(BUILD)/5_global_place.odb $(BUILD)/5_spare_cells.odb
	cp $(BUILD)/5_global_place.def $(BUILD)/5_spare_cells.def
endif

placed: $(BUILD)/6_placed.odb
$(BUILD)/6_placed.odb $(BUILD)/6_placed.def $(BUILD)/6_placed.v &: $(BUILD)/stamps/placed
	$(call layout,scan_stitch,$(BUILD)/5_spare_cells.odb,placement clocked timed)

repaired: $(BUILD)/7_repaired.odb
$(BUILD)/7_repaired.odb $(BUILD)/7_repaired.def &: $(BUILD)/stamps/repaired
	$(call layout,placement_repair,$(BUILD)/6_placed.odb,placement clocked)

cts: $(BUILD)/8_cts.odb
$(BUILD)/8_cts.odb $(BUILD)/8_cts.def &: $(BUILD)/stamps/cts
	$(call layout,clock_tree,$(BUILD)/7_repaired.odb,placement clocked)

routed: $(BUILD)/9_route.odb
$(BUILD)/9_route.odb $(BUILD)/9_route.def &: $(BUILD)/stamps/routed
	$(call layout,route,$(BUILD)/8_cts.odb,placement routed)

eco: $(BUILD)/10_eco.odb
$(BUILD)/10_eco.odb $(BUILD)/10_eco.def &: $(BUILD)/stamps/eco
	$(call layout,eco,$(BUILD)/9_route.odb,placement routed route_violations)

final: $(BUILD)/11_final.odb
$(BUILD)/11_final.odb $(BUILD)/11_final.def $(BUILD)/11_final.v &: $(BUILD)/stamps/final
	$(call layout,finish,$(BUILD)/10_eco.odb,placement routed route_violations)

# GDS: the final DEF merged with the cells' layouts
gds: $(FINAL).gds
$(FINAL).gds: $(BUILD)/stamps/gds
	$(call stream_gds,$(FINAL).def,$@)

# GDS of the layout that FINAL names, which another build's rule has made
.PHONY: stream
stream:
	$(call stream_gds,$(FINAL).def,$(FINAL).gds)

# Checks
rtl-checks:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/rtl-checks

model-tests:
	python3 -m pytest -q tests/test_model.py

# The bench's numerics run on the RTL, which holds the LLRs at the ends of their range
.PHONY: numerics
numerics:
	$(call simulate_rtl,$(BUILD)/numerics/rtl.log,mimo_demod_tb,$(SRAM_MODEL) $(RTL) tb/mimo_demod_tb.sv,\
	    +test=numerics +period_ns=0.909)

equivalence: $(BUILD)/equivalence/passed
$(BUILD)/equivalence/passed: $(BUILD)/stamps/equivalence
	$(call equivalence,$(BUILD)/6_placed.v)
	touch $@

# Equivalence of any netlist with the RTL, outside the stamps
.PHONY: equivalence-of
equivalence-of:
	$(call equivalence,$(NETLIST))

early: $(BUILD)/6_placed.def
	$(call early_signoff,$(BUILD)/6_placed.def)

check-floorplan: $(BUILD)/6_placed.def
	$(call floorplan_check,$(BUILD)/2_scan_swap.def,$(BUILD)/6_placed.def,$(BUILD)/5_global_place.def)

# The floorplan check on a copy of the derivative whose die is 58 rows taller, which leaves a channel
# between the SRAM rows. It must fail on the row gap, so the status is inverted and the FAIL line is
# required. The copy is built afresh, because its settings source the derivative's, which its stamps
# do not list.
BROKEN_FLOORPLAN := $(BUILD)/check/row_channel
.PHONY: check-floorplan-broken
check-floorplan-broken: LEVEL_SETTINGS := tests/cases/compact_row_channel.tcl
check-floorplan-broken: $(SYNTH_NETLIST)
	rm -rf $(BROKEN_FLOORPLAN)
	$(MAKE) --no-print-directory scan_swap LEVEL=mimo_demod_compact BUILD=$(BROKEN_FLOORPLAN) \
	    LEVEL_SETTINGS=$(LEVEL_SETTINGS) -o $(SYNTH_NETLIST)
	! $(call floorplan_check,$(BROKEN_FLOORPLAN)/2_scan_swap.def,$(BROKEN_FLOORPLAN)/2_scan_swap.def) \
	    > $(BROKEN_FLOORPLAN)/logs/check_floorplan.log 2>&1
	grep "^FAIL  SRAMs: [0-9.]* um between the rows, " $(BROKEN_FLOORPLAN)/logs/check_floorplan.log

# Own checks of the routed design: SLVT share, slice regions, and the clock tree at each corner and
# mode. CHECK_DEF names another design to check.
CHECK_DEF ?= $(FINAL).def
check-vt-share: $(CHECK_DEF)
	$(call vt_share_check,$(CHECK_DEF))

check-slices: $(CHECK_DEF)
	$(call slice_check,$(CHECK_DEF))

report-clocks: $(CHECK_DEF)
	$(call clock_report,$(CHECK_DEF))

# The clock report on a copy of the layout whose gate at SRAM h00_b0 is cut down to an ICGx1. It must
# fail on that pin's slew, so the status is inverted and the FAIL line is required.
BROKEN_CLOCKS := $(BUILD)/check/sram_gate_x1
.PHONY: report-clocks-broken
report-clocks-broken: $(CHECK_DEF)
	mkdir -p $(BROKEN_CLOCKS)/logs
	tclsh tests/cases/sram_gate_x1.tcl $(CHECK_DEF) $(BROKEN_CLOCKS)/broken.def
	! $(MAKE) --no-print-directory report-clocks BUILD=$(BROKEN_CLOCKS) CHECK_DEF=$(BROKEN_CLOCKS)/broken.def
	grep "^FAIL  func typical: SRAM clock-pin slew .* at u_memory.u_sram_h00_b0.u_macro/clk," $(BROKEN_CLOCKS)/logs/clocks_func.log

# Spare cells of the layout by kind, and by unit the distance from each register to the nearest
# cluster. A layout without spare cells fails.
report-spares: $(CHECK_DEF)
	CHECK_DEF=$(CHECK_DEF) LEVEL_SETTINGS=$(LEVEL_SETTINGS) $(OPENROAD) -exit -no_init scripts/report_spares.tcl

# Cells of the layout by the step that added them, for the run record
cell-kinds: $(CHECK_DEF)
	CHECK_DEF=$(CHECK_DEF) SYNTH_NETLIST=$(SYNTH_NETLIST) $(OPENROAD) -exit -no_init scripts/cell_kinds.tcl

# Simulation of the stitched netlist, the placed one until a routed one is given
SIM_NETLIST ?= $(BUILD)/6_placed.v
SRAM_MODEL := tb/models/fakeram_256x128.v

# Chain lengths in shift cycles and polarities as the stitch reported them, and every flop of the
# netlist, which the chains must hold. A log without polarity lines leaves each chain to the parity of
# its length, unless SCAN_OPTIONS has +require_polarity.
SCAN_LOG ?= $(BUILD)/logs/scan_stitch.log
SCAN_LENGTHS = $(shell sed -n -e 's/^scan stitch: chain \([0-9]*\), [0-9]* flops, \([0-9]*\) cycles$$/+length\1=\2/p' \
    -e 's/^scan stitch: chain \([0-9]*\), \([0-9]*\) flops$$/+length\1=\2/p' $(SCAN_LOG))
SCAN_POLARITIES = $(shell sed -n 's/^scan stitch: chain \([0-9]*\), polarity \([0-9]*\)$$/+polarity\1=\2/p' $(SCAN_LOG))
# A falling-edge flop right after a rising-edge one adds no shift cycle, so the chains' cycles hold the
# netlist's flops less those, as the stitch counted them.
SCAN_SHARED = $(shell sed -n 's/^scan stitch: chain [0-9]*, \([0-9]*\) flops, \([0-9]*\) cycles$$/\1 \2/p' $(SCAN_LOG) \
    | awk '{n += $$1 - $$2} END {print n + 0}')
SCAN_FLOPS = $(shell expr $$(grep -cE '^ S?DF[FHL]' $(SIM_NETLIST)) - $(SCAN_SHARED))
SCAN_OPTIONS ?=
SCAN_PLUSARGS = $(SCAN_LENGTHS) $(SCAN_POLARITIES) +flops=$(SCAN_FLOPS) $(SCAN_OPTIONS)

scan-shift: $(SIM_NETLIST)
	$(call simulate_netlist,$(BUILD)/scan_shift/shift.log,scan_shift_tb,$(SIM_NETLIST),\
	    $(SRAM_MODEL) tests/scan/scan_shift_tb.sv,$(SCAN_PLUSARGS))

# Every clock gate of the netlist, of whatever size, is watched, eight of them in front of SRAMs.
CLOCK_GATES = $(shell grep -cE '^ ICG' $(SIM_NETLIST))
FOUR_STATE_OPTIONS ?= +sram_gates=8

four-state: $(SIM_NETLIST)
	$(call simulate_rtl,$(BUILD)/four_state/rtl.log,four_state_tb,$(SRAM_MODEL) $(RTL) tests/xprop/four_state_tb.sv,\
	    $(FOUR_STATE_OPTIONS))
	$(call simulate_netlist,$(BUILD)/four_state/netlist.log,four_state_tb,$(SIM_NETLIST),\
	    $(SRAM_MODEL) tests/xprop/four_state_tb.sv,+clock_gates=$(CLOCK_GATES) $(FOUR_STATE_OPTIONS))

# The scan shift run with scan_en moved once out of its window. It must fail on the timing rule.
.PHONY: scan-shift-broken
scan-shift-broken: $(SIM_NETLIST)
	$(call simulate_netlist,$(BUILD)/scan_shift/broken.log,scan_shift_tb,$(SIM_NETLIST),\
	    $(SRAM_MODEL) tests/scan/scan_shift_tb.sv,$(SCAN_PLUSARGS) +break_scan_en_rule)

# Hand-off views for the SoC from the final layout, into the build folder
VIEWS ?= $(BUILD)/views
FINAL_FILES := $(FINAL).odb $(FINAL).def $(FINAL).gds
.PHONY: views check-views check-views-broken

# End checks of the view sessions. The constraints of a timing model have no driving cells, so an input
# reaches its first registers about 5 ps sooner than with the interface's cell. mimo_demod's FF session
# read -1.4 ps of hold at llr_ready that way, where sign-off reads +3.5 ps, and its sessions leave the
# timing to sign-off. The derivative's repair keeps that margin on its input port paths, so its
# sessions must meet timing too.
VIEW_END_CHECKS_mimo_demod := placement routed
VIEW_END_CHECKS_mimo_demod_compact := placement routed timed setup hold limits
VIEW_END_CHECKS := $(VIEW_END_CHECKS_$(LEVEL))

views: $(FINAL).gds
	@for file in $(FINAL_FILES); do [ -f $$file ] || { echo "views: $$file is missing"; exit 1; }; done
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	cp $(FINAL).gds $(VIEWS)/$(DESIGN).gds
	$(call write_views,slow,slow,func,abstract netlists model)
	$(call write_views,fast,fast,func,model)
	$(call write_views,typical,typical,func,model)
	$(call write_views,func,slow fast,func,constraints)
	$(call write_views,shift,slow fast,shift,constraints)

# The views against the final layout at the slow and fast corners
check-views:
	$(call check_views,$(VIEWS)/$(DESIGN).lef,slow fast,check)

# The same check on an abstract with llr_valid moved to the west edge. It must fail on that pin.
check-views-broken:
	mkdir -p $(VIEWS)/check
	tclsh tests/cases/lef_pin_on_wrong_edge.tcl $(VIEWS)/$(DESIGN).lef $(VIEWS)/check/broken.lef llr_valid
	$(call check_views,$(VIEWS)/check/broken.lef,slow,broken)

# Worst path of each class of the plan at SS, on the final layout with the views' parasitics
.PHONY: path-classes
path-classes:
	CHECK_DEF=$(FINAL).def VIEWS=$(VIEWS) $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/report_path_classes.tcl \
	    > $(VIEWS)/logs/path_classes.log 2>&1 || { tail -20 $(VIEWS)/logs/path_classes.log; false; }
	grep -h "^path class:" $(VIEWS)/logs/path_classes.log

# The abstract against an earlier one. The copy with llr_valid moved must fail.
.PHONY: compare-lef compare-lef-broken
ifeq ($(LEVEL),mimo_demod_compact)
# Release 3.1 keeps the outline, pins, order and straps of release 3.0, whose abstract its rebuild from
# its own commit writes.
LEF_REFERENCE := $(RELEASE_ROOT)/3.0/build/mimo_demod_compact/views/$(DESIGN).lef
LEF_COMPARISON :=
LEF_MOVED_PIN := FAIL  pins: 1 with another direction, layer or shape: llr_valid
compare-lef: release-3.0
	$(MAKE) --no-print-directory -C $(RELEASE_ROOT)/3.0 views LEVEL=mimo_demod_compact THREADS=$(THREADS)
	tclsh scripts/compare_lef.tcl $(LEF_REFERENCE) $(VIEWS)/$(DESIGN).lef
else
# Outline and pins equal to those of release 1.1, built by its own commit. At that commit the views
# target reads FINAL, which names the ECO's layout here.
RELEASE_VIEWS = build/mimo_demod_eco/views
LEF_REFERENCE = $(RELEASE_ROOT)/1.1/$(RELEASE_VIEWS)/$(DESIGN).lef
LEF_COMPARISON :=
LEF_MOVED_PIN := FAIL  pins: 1 with another direction, layer or shape: llr_valid
compare-lef: release-1.1
	$(MAKE) --no-print-directory -C $(RELEASE_ROOT)/1.1 views FINAL=$(RELEASE_FINAL_1.1) VIEWS=$(RELEASE_VIEWS) \
	    THREADS=$(THREADS)
	tclsh scripts/compare_lef.tcl $(LEF_REFERENCE) $(VIEWS)/$(DESIGN).lef
endif

compare-lef-broken:
	mkdir -p $(VIEWS)/check
	tclsh tests/cases/lef_pin_on_wrong_edge.tcl $(VIEWS)/$(DESIGN).lef $(VIEWS)/check/broken.lef llr_valid
	! tclsh scripts/compare_lef.tcl $(LEF_COMPARISON) $(LEF_REFERENCE) $(VIEWS)/check/broken.lef
	tclsh scripts/compare_lef.tcl $(LEF_COMPARISON) $(LEF_REFERENCE) $(VIEWS)/check/broken.lef | grep "^$(LEF_MOVED_PIN)$$"

# Survivors of the mutant draw (runs/mutants.rst), each on its own unit, outside CI. NEWTON_PATCH and
# LANE_PATCH name patches of tests/units that a scratch copy of the unit gets first.
UNITS := build/mutants_unit
NEWTON_RTL := rtl/reciprocal_sqrt.v rtl/newton_step.v rtl/rsqrt_seed.v rtl/clock_gate.v
NEWTON_PATCH ?=
GRAM_PROOF_FILES := rtl/gram_matrix.v rtl/clock_gate.v tests/units/formal_clock_gate.v \
    tests/units/gram_first_gate_miter.sv tests/units/gram_first_gate.sby
LANE_RTL := rtl/lane_parameters.v rtl/round_shift_saturate.v rtl/clock_gate.v
LANE_PATCH ?= tests/units/lane_upper_shift.patch
.PHONY: mutant-survivors newton-exhaustive gram-first-gate lane-upper-shift

mutant-survivors: newton-exhaustive gram-first-gate lane-upper-shift

# The pivot reciprocal over every mantissa against the model, about 3 s
newton-exhaustive:
	rm -rf $(UNITS)/newton && mkdir -p $(UNITS)/newton
	python3 tests/units/newton_expected.py $(UNITS)/newton/expected.hex
	$(if $(NEWTON_PATCH),cp --parents $(NEWTON_RTL) $(UNITS)/newton/)
	$(foreach patch,$(NEWTON_PATCH),patch -s -d $(UNITS)/newton -p1 < $(patch) &&) true
	$(call simulate_rtl,$(UNITS)/newton/newton.log,newton_exhaustive_tb,\
	    $(if $(NEWTON_PATCH),$(addprefix $(UNITS)/newton/,$(NEWTON_RTL)),$(NEWTON_RTL)) tests/units/newton_exhaustive_tb.sv,\
	    +expected=$(UNITS)/newton/expected.hex)

# The Gram unit against its mutant, a proof and a run that must fail, about 1 minute
gram-first-gate:
	rm -rf $(UNITS)/gram && mkdir -p $(UNITS)/gram/mutant
	cp $(GRAM_PROOF_FILES) $(UNITS)/gram/
	cp --parents rtl/gram_matrix.v $(UNITS)/gram/mutant/
	patch -s -d $(UNITS)/gram/mutant -p1 < tests/units/gram_first_gate.patch
	sed 's/^module gram_matrix (/module gram_matrix_mutant (/' $(UNITS)/gram/mutant/rtl/gram_matrix.v \
	    > $(UNITS)/gram/gram_matrix_mutant.v
	$(call formal_proof,$(UNITS)/gram,gram_first_gate.sby)

# The lane parameters against their mutant, each netlist against the other RTL, under a minute
lane-upper-shift:
	rm -rf $(UNITS)/lane && mkdir -p $(UNITS)/lane/mutant
	cp --parents $(LANE_RTL) $(UNITS)/lane/mutant/
	patch -s -d $(UNITS)/lane/mutant -p1 < $(LANE_PATCH)
	$(call unit_equivalence,$(UNITS)/lane/mutant_netlist,lane_parameters,$(LANE_RTL),\
	    $(addprefix $(UNITS)/lane/mutant/,$(LANE_RTL)))
	$(call unit_equivalence,$(UNITS)/lane/rtl_netlist,lane_parameters,\
	    $(addprefix $(UNITS)/lane/mutant/,$(LANE_RTL)),$(LANE_RTL))

# Mutant 109 at three lanes in four proofs, a cover and two copies that must fail, about 4 minutes. The
# proofs run on copies whose clock gates are load enables.
SEQUENCER_PROOF := build/mutant109/proof
SEQUENCER_PROOF_RTL := rtl/candidate_sequencer.v rtl/candidate_lane.v rtl/llr_merge.v rtl/config_copy.v
SEQUENCER_PROOF_FILES := rtl/mimo_params.vh tests/units/handoff_rules.sv tests/units/sequencer_stream_check.sv \
    tests/units/lane_stage_check.sv tests/units/merge_spec_check.sv tests/units/sequencer_last.sby
.PHONY: sequencer-last
mutant-survivors: sequencer-last

sequencer-last:
	rm -rf $(SEQUENCER_PROOF) && mkdir -p $(SEQUENCER_PROOF)/mutant $(SEQUENCER_PROOF)/wrong $(SEQUENCER_PROOF)/stale
	cp $(SEQUENCER_PROOF_FILES) $(SEQUENCER_PROOF)/
	python3 tests/units/gate_enables.py $(SEQUENCER_PROOF) $(SEQUENCER_PROOF_RTL)
	cp --parents rtl/candidate_sequencer.v $(SEQUENCER_PROOF)/mutant/
	patch -s -d $(SEQUENCER_PROOF)/mutant -p1 < tests/units/sequencer_last_lane1.patch
	python3 tests/units/gate_enables.py $(SEQUENCER_PROOF)/mutant $(SEQUENCER_PROOF)/mutant/rtl/candidate_sequencer.v
	sed 's/^module candidate_sequencer #(/module candidate_sequencer_mutant #(/' \
	    $(SEQUENCER_PROOF)/mutant/candidate_sequencer.v > $(SEQUENCER_PROOF)/candidate_sequencer_mutant.v
	cp --parents rtl/candidate_sequencer.v $(SEQUENCER_PROOF)/wrong/
	patch -s -d $(SEQUENCER_PROOF)/wrong -p1 < tests/units/sequencer_last_lane1_low.patch
	python3 tests/units/gate_enables.py $(SEQUENCER_PROOF)/wrong $(SEQUENCER_PROOF)/wrong/rtl/candidate_sequencer.v
	sed 's/^module candidate_sequencer #(/module candidate_sequencer_wrong #(/' \
	    $(SEQUENCER_PROOF)/wrong/candidate_sequencer.v > $(SEQUENCER_PROOF)/candidate_sequencer_wrong.v
	cp --parents rtl/candidate_lane.v $(SEQUENCER_PROOF)/stale/
	patch -s -d $(SEQUENCER_PROOF)/stale -p1 < tests/units/lane_stale_minima.patch
	python3 tests/units/gate_enables.py $(SEQUENCER_PROOF)/stale $(SEQUENCER_PROOF)/stale/rtl/candidate_lane.v
	cp $(SEQUENCER_PROOF)/stale/candidate_lane.v $(SEQUENCER_PROOF)/candidate_lane_stale.v
	$(call formal_proof_jobs,$(SEQUENCER_PROOF),sequencer_last.sby,$(THREADS))

# Earlier releases, each rebuilt from its own commit by that commit's make, in a copy of the commit
# under the build folder. RELEASE_FINAL_x is the final layout that the rebuild leaves, and its DEF
# must come back with the released MD5.
RELEASES := 1.0 1.1 2.0 3.0 3.1-base 3.1
RELEASE_COMMIT_1.0 := 2356f35248f85ed88a1adf8259512253d3a6acb5
RELEASE_TARGET_1.0 := gds
RELEASE_FINAL_1.0 := build/mimo_demod/11_final
RELEASE_MD5_1.0 := d91a78b9d45150b37d0bb121ee0f3916
RELEASE_COMMIT_1.1 := b47a7ec911de5375c00d3b9c885b326309108424
RELEASE_TARGET_1.1 := eco-gds
RELEASE_FINAL_1.1 := build/mimo_demod_eco/13_final
RELEASE_MD5_1.1 := cfbea1c6c295e35a813c09d3a0febeda
RELEASE_COMMIT_2.0 := 67134824f75bc9739876ee23511d92dee4f3d652
RELEASE_TARGET_2.0 := gds
RELEASE_FINAL_2.0 := build/mimo_demod/11_final
RELEASE_MD5_2.0 := 91641ece297c0050890f56cef265cb97
RELEASE_COMMIT_3.0 := 17929c5be6341c31df08c5914c946f1c698c155b
RELEASE_TARGET_3.0 := gds LEVEL=mimo_demod_compact
RELEASE_FINAL_3.0 := build/mimo_demod_compact/11_final
RELEASE_MD5_3.0 := 9f005a77938269bc1dd8464c3339a399
RELEASE_COMMIT_3.1-base := 4a30009233c5fbfac725f3b6a4518ec974b3a07b
RELEASE_TARGET_3.1-base := gds LEVEL=mimo_demod_compact
RELEASE_FINAL_3.1-base := build/mimo_demod_compact/11_final
RELEASE_MD5_3.1-base := e82d9b2691732f650ee1399a4a080dd0
RELEASE_COMMIT_3.1 := 3b4b343acaf66525880eb8ba44349dd677339cea
RELEASE_TARGET_3.1 := gds LEVEL=mimo_demod_compact
RELEASE_FINAL_3.1 := build/mimo_demod_compact/15_final
RELEASE_MD5_3.1 := c664cc2024596ae84c32bd56dcbd0841
# The make of release 3.1 rebuilds its base from a copy of the base's commit, which a copy holds no
# repository to take, so its copy gets the base's copy under its own releases folder.
RELEASE_INNER_3.1 := 3.1-base
.PHONY: $(addprefix release-,$(RELEASES)) $(addprefix check-release-,$(RELEASES))

# The copy is taken once; the commit's own make then reruns only the steps whose inputs changed.
.PHONY: $(addprefix release-copy-,$(RELEASES))
$(addprefix release-copy-,$(RELEASES)): release-copy-%:
	@mkdir -p $(RELEASE_ROOT)
	@if [ ! -f $(RELEASE_ROOT)/$*/Makefile ]; then \
	    rm -rf $(RELEASE_ROOT)/$*.partial && mkdir -p $(RELEASE_ROOT)/$*.partial && \
	    git archive $(RELEASE_COMMIT_$*) | tar -x -C $(RELEASE_ROOT)/$*.partial && \
	    $(foreach inner,$(RELEASE_INNER_$*),mkdir -p $(RELEASE_ROOT)/$*.partial/build/releases/$(inner) && \
	        git archive $(RELEASE_COMMIT_$(inner)) | tar -x -C $(RELEASE_ROOT)/$*.partial/build/releases/$(inner) &&) \
	    mv $(RELEASE_ROOT)/$*.partial $(RELEASE_ROOT)/$*; \
	fi

$(addprefix release-,$(RELEASES)): release-%: release-copy-%
	$(MAKE) --no-print-directory -C $(RELEASE_ROOT)/$* $(RELEASE_TARGET_$*) THREADS=$(THREADS)

$(addprefix check-release-,$(RELEASES)): check-release-%: release-%
	@md5=$$(md5sum < $(RELEASE_ROOT)/$*/$(RELEASE_FINAL_$*).def | cut -d' ' -f1); \
	echo "release $*: $(RELEASE_FINAL_$*).def of commit $(RELEASE_COMMIT_$*) has MD5 $$md5"; \
	[ "$$md5" = "$(RELEASE_MD5_$*)" ] || { echo "release $*: the released DEF has MD5 $(RELEASE_MD5_$*)"; false; }

# The checks of every landing in three lanes side by side, four threads each: the RTL checks, and the
# layout and its checks of each level. Every step runs and is counted, and the last line sums up.
ci_lane = $(1):$(subst $(space),$(comma),$(addprefix $(2):,$(3)))
empty :=
space := $(empty) $(empty)
comma := ,
CI_LANES := $(call ci_lane,4,mimo_demod,model-tests numerics rtl-checks) \
    $(call ci_lane,4,mimo_demod,placed equivalence early check-floorplan scan-shift four-state) \
    $(call ci_lane,4,mimo_demod_compact,placed check-floorplan check-floorplan-broken early)
ci:
	@rm -rf build/ci_logs
	@scripts/ci_lanes.sh build/ci_logs "$(SYNTH_NETLIST) $(SYNTH_BUILD)/stamps/synth" $(CI_LANES)

# Sign-off of both levels: release 1.0 rebuilt from its commit as the frozen start of mimo_demod,
# synthesis once, both layouts to GDS side by side, then the sign-off command and the own checks of
# each level. Every step runs, a step whose layout failed
# counts as failed, and the last line sums up. SIGNOFF_FLAGS=--record writes the run's figures to
# runs/signoff.csv. signoff-level signs off LEVEL alone, after its frozen start.
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS := build/signoff_logs
SIGNOFF_OWN_CHECKS := check-vt-share check-slices report-clocks report-clocks-broken scan-shift four-state check-floorplan \
    $(if $(filter 1,$(SPARES)),report-spares)
SIGNOFF_START_mimo_demod := mimo_demod/check-release-1.0
SIGNOFF_START_mimo_demod_compact := mimo_demod/gds
.PHONY: signoff-level signoff-command signoff-own-checks signoff-begin signoff-step signoff-summary

# Eight jobs leave room for the own checks' lane beside a sign-off.
SIGNOFF_JOBS ?= 8
full-signoff: $(FINAL).gds
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full

# Release 1.0 is rebuilt in its own copy beside synthesis and the layouts. The two layouts start only
# once synthesis is done, and -o keeps both makes off its stamp. A whole
# sign-off needs about 36 GB of the machine's 47 GB, so the sign-offs run one after the other in a
# lane of their own, and the own checks, which write none of the sign-off's files, run in a second
# lane beside them.
signoff: signoff-begin
	@$(MAKE) --no-print-directory signoff-step LEVEL=mimo_demod STEP=check-release-1.0 & \
	{ $(MAKE) --no-print-directory signoff-step LEVEL=mimo_demod STEP=synth; \
	  for level in $(LEVELS); do \
	      $(MAKE) --no-print-directory signoff-step LEVEL=$$level STEP=gds STEP_NEEDS=mimo_demod/synth \
	          STEP_OPTIONS="-o $(SYNTH_NETLIST)" & \
	  done; \
	  wait; } & \
	wait
	@for level in $(LEVELS); do $(MAKE) --no-print-directory signoff-command LEVEL=$$level; done & \
	for level in $(LEVELS); do $(MAKE) --no-print-directory signoff-own-checks LEVEL=$$level; done & \
	wait
	@$(MAKE) --no-print-directory signoff-summary

signoff-level: signoff-begin
ifeq ($(LEVEL),mimo_demod)
	@$(MAKE) --no-print-directory signoff-step STEP=check-release-1.0
endif
	@$(MAKE) --no-print-directory signoff-step LEVEL=mimo_demod STEP=synth
ifeq ($(LEVEL),mimo_demod_compact)
	@$(MAKE) --no-print-directory signoff-step LEVEL=mimo_demod STEP=gds STEP_NEEDS=mimo_demod/synth
endif
	@$(MAKE) --no-print-directory signoff-step STEP=gds STEP_NEEDS=mimo_demod/synth
	@$(MAKE) --no-print-directory signoff-command
	@$(MAKE) --no-print-directory signoff-own-checks
	@$(MAKE) --no-print-directory signoff-summary

# The steps on a built layout take its files as they are (-o), so none of them starts a layout stage
# beside another make on the same folder.
SIGNOFF_AS_BUILT = -o $(BUILD)/6_placed.def -o $(FINAL).def -o $(FINAL).v -o $(FINAL).gds
signoff-command:
	@$(MAKE) --no-print-directory signoff-step STEP=full-signoff STEP_NEEDS="$(LEVEL)/gds $(SIGNOFF_START_$(LEVEL))" \
	    STEP_OPTIONS="$(SIGNOFF_AS_BUILT)"

signoff-own-checks:
	@for step in $(SIGNOFF_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory signoff-step STEP=$$step STEP_NEEDS=$(LEVEL)/gds \
	        STEP_OPTIONS="$(SIGNOFF_AS_BUILT) SIM_NETLIST=$(FINAL).v"; \
	done

signoff-begin:
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)

# One step: its output goes to its own log and is printed whole when it ends, so that the lanes don't
# mix, and its result to a file beside the log. A step runs only if every step in STEP_NEEDS passed.
STEP_NEEDS ?=
STEP_OPTIONS ?=
signoff-step:
	@mkdir -p $(SIGNOFF_LOGS)/$(LEVEL)
	@log=$(SIGNOFF_LOGS)/$(LEVEL)/$(STEP).log; result=$(SIGNOFF_LOGS)/$(LEVEL)/$(STEP).result; \
	echo running > $$result; \
	echo "$(LEVEL): $(STEP) started" | flock $(SIGNOFF_LOGS)/output.lock cat; \
	missing=; \
	for need in $(STEP_NEEDS); do \
	    grep -qx passed $(SIGNOFF_LOGS)/$$need.result 2> /dev/null || missing="$$missing $$need"; \
	done; \
	if [ -n "$$missing" ]; then \
	    echo "not run:$$missing did not pass" > $$log; echo failed > $$result; \
	elif $(MAKE) --no-print-directory $(STEP) $(STEP_OPTIONS) > $$log 2>&1; then \
	    echo passed > $$result; \
	else \
	    echo failed > $$result; \
	fi; \
	{ echo "=== $(LEVEL): $(STEP)"; cat $$log; echo "$(LEVEL): $(STEP) $$(cat $$result)"; } \
	    | flock $(SIGNOFF_LOGS)/output.lock cat

# A step still marked as running was cut short and counts as failed.
signoff-summary:
	@passed=0; failed=0; \
	for result in $$(ls -tr $(SIGNOFF_LOGS)/*/*.result); do \
	    step=$${result#$(SIGNOFF_LOGS)/}; step=$${step%.result}; \
	    if grep -qx passed $$result; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); echo "FAILED: $${step%%/*}: $${step#*/}"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# Pictures of the placed and the final design for the README, named after the level
IMAGES := $(CURDIR)/doc/images/$(if $(filter-out $(DESIGN),$(LEVEL)),$(patsubst $(DESIGN)_%,%_,$(LEVEL)))
picture: $(BUILD)/6_placed.def
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BUILD)/6_placed.def LAYOUT_PNG=$(IMAGES)placed.png \
	    LAYOUT_WIDTH=900 $(OPENROAD) -no_init -exit scripts/layout_picture.tcl > $(BUILD)/logs/picture.log 2>&1

picture-routed: $(FINAL).def
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FINAL).def LAYOUT_PNG=$(IMAGES)routed.png \
	    LAYOUT_WIDTH=900 $(OPENROAD) -no_init -exit scripts/layout_picture.tcl > $(BUILD)/logs/picture_routed.log 2>&1

# Routing congestion of the clock tree's placement after a global route, for the run records
congestion-map: $(BUILD)/8_cts.def
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BUILD)/8_cts.def LAYOUT_PNG=$(IMAGES)congestion.png \
	    CONGESTION_CSV=$(BUILD)/logs/congestion.csv LAYOUT_WIDTH=900 $(OPENROAD) -no_init -exit scripts/congestion_map.tcl \
	    > $(BUILD)/logs/congestion_map.log 2>&1 || { tail -20 $(BUILD)/logs/congestion_map.log; false; }
	grep -h "^congestion:" $(BUILD)/logs/congestion_map.log

# Output rate of streams of small constellations, where interpolation and the result FIFO can set it
# rather than the lanes: a measurement for the documents, outside CI. Each stream runs through the
# bench, which checks every cell, with a probe that counts the cycles between output transfers, and
# scripts/rate_bound.py compares the figure with the bound that the interface states for that stream.
RATE_DIR ?= $(BUILD)/rate
RATE_PLUSARGS ?=
RATE_LANES := 3 4 6
RATE_ORDERS := word-1 rising_1_3-1 rising_4-1 rising_16-1 rising_20_100-1 random-1 random-2 random-3 \
    one_word-1 word_end-1 pilot_1_one_word-1 pilot_1_word_end-1 pilot_1_rising_1_3-1 pilot_3_rising_1_3-1 \
    pilot_7_rising_1_3-1 burst_2_one_word-1 burst_4_one_word-1 last_pilot_9-1 last_pilot_13-1 \
    last_pair_9-1 last_pair_13-1 symbol_one_word-1 one_word+dx16dy4-1 word_end+dx16dy4-1 random+dx16dy4-1 \
    pilot_1_one_word+dx16dy4-1 pilot_1_word_end+dx8dy4-1 last_pilot_9+dx8dy4-1 last_pilot_13+dx16dy4-1 \
    symbol_one_word+dx4dy4-1
RATE_PAIRS := qpsk_qpsk qpsk_16qam 16qam_qpsk 16qam_16qam 16qam_64qam 64qam_64qam
RATE_STREAMS := $(foreach pair,$(RATE_PAIRS),$(addprefix $(pair)-,$(RATE_ORDERS)))
.PHONY: rate-figures rate-run

rate-figures:
	rm -rf $(RATE_DIR) && mkdir -p $(RATE_DIR)
	python3 scripts/rate_cases.py $(RATE_DIR)/cases $(RATE_STREAMS) > $(RATE_DIR)/cases.log
	for lanes in $(RATE_LANES); do for stream in $(RATE_STREAMS); do echo $$lanes $$stream; done; done \
	    | xargs -P $(THREADS) -n 2 sh -c '$(MAKE) --no-print-directory rate-run RATE_RUN_LANES=$$0 RATE_STREAM=$$1 THREADS=1' \
	    > $(RATE_DIR)/runs.log 2>&1 || { grep -h "^rate-bound:" $(RATE_DIR)/runs.log; tail -20 $(RATE_DIR)/runs.log; false; }
	sort -k3,3n -k4 $(RATE_DIR)/*.rate

rate-run:
	$(call simulate_rtl,$(RATE_DIR)/lanes$(RATE_RUN_LANES)/$(RATE_STREAM).log,mimo_demod_tb,\
	    -DMIMO_LANES=$(RATE_RUN_LANES) $(SRAM_MODEL) $(RTL) tb/mimo_demod_tb.sv tests/rate/rate_probe.sv,\
	    +cases=$(RATE_DIR)/cases +test=$(RATE_STREAM) $(RATE_PLUSARGS))
	python3 scripts/rate_bound.py $(RATE_RUN_LANES) $(firstword $(subst -, ,$(RATE_STREAM))) \
	    $(RATE_DIR)/cases/$(RATE_STREAM).cost $(RATE_DIR)/lanes$(RATE_RUN_LANES)/$(RATE_STREAM).log \
	    > $(RATE_DIR)/lanes$(RATE_RUN_LANES)-$(RATE_STREAM).rate || { cat $(RATE_DIR)/lanes$(RATE_RUN_LANES)-$(RATE_STREAM).rate; false; }

# Registers that hold one value in operation, over every run of the main bench on a netlist. Each flop
# output is watched from 20 cycles after each reset release, and a flop that no run moves counts as
# constant. The netlist is read as it stands and never rebuilt here.
CONSTANT_NETLIST ?= $(SYNTH_NETLIST)
CONSTANT_DIR := $(BUILD)/constant_registers
CONSTANT_PLUSARGS ?=
CONSTANT_RUNS = $(shell python3 scripts/constant_registers.py runs design.json)

# The blank line keeps each run's lines apart in the foreach.
define constant_run
$(call simulate_netlist,$(CONSTANT_DIR)/run$(1).log,constant_registers_tb,$(CONSTANT_NETLIST),\
    $(SRAM_MODEL) tb/mimo_demod_tb.sv $(CONSTANT_DIR)/probe.sv tests/constant/constant_registers_tb.sv,\
    $(shell python3 scripts/constant_registers.py runs design.json $(1)) +period_ns=0.909 \
    +constant_result=$(CONSTANT_DIR)/run$(1).txt $(CONSTANT_PLUSARGS))
rm -f $(CONSTANT_DIR)/run$(1).v

endef

.PHONY: constant-registers
constant-registers:
	@[ -f $(CONSTANT_NETLIST) ] || { echo "constant-registers: no netlist $(CONSTANT_NETLIST)"; false; }
	rm -rf $(CONSTANT_DIR) && mkdir -p $(CONSTANT_DIR)
	python3 scripts/constant_registers.py probe $(CONSTANT_NETLIST) --probe $(CONSTANT_DIR)/probe.sv \
	    --registers $(CONSTANT_DIR)/registers.tsv
	$(foreach run,$(CONSTANT_RUNS),$(call constant_run,$(run)))
	python3 scripts/constant_registers.py summary --registers $(CONSTANT_DIR)/registers.tsv --design design.json \
	    --list $(CONSTANT_DIR)/constant_registers.tsv $(foreach run,$(CONSTANT_RUNS),$(CONSTANT_DIR)/run$(run).txt) \
	    > $(CONSTANT_DIR)/summary.txt; status=$$?; cat $(CONSTANT_DIR)/summary.txt; exit $$status

clean:
	rm -rf $(BUILD)
