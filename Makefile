# colorsep build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build
STAMPS := $(BUILD)/stamps
THREADS := 4
LAYOUT_THREADS := 8
EQUIVALENCE_SECONDS := 1800

export NUM_THREADS := $(LAYOUT_THREADS)
export OMP_NUM_THREADS := $(THREADS)

# Sources
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC := constraints/colorsep_func.sdc
SDC_SHIFT := constraints/colorsep_shift.sdc
SIGNOFF_CONFIG := signoff/colorsep.toml

# Kit views
KIT := $(PDK_ROOT)/sky130A/libs.ref
SLOW_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIB := $(KIT)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
VIEWS := $(BUILD)/views
LAYOUT_SRAM_LIB := $(VIEWS)/$(notdir $(SRAM_LIB))

include tools/tools.mk

all: synth

# Digests
# A stage runs again when the content of its inputs or its settings change, never for a date
# alone: its digest file is rewritten only when the digest differs. Each make writes its own
# temporary file, so makes that run side by side do not take each other's.
# digest NAME,FILES,SETTINGS
define digest
$(STAMPS)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$.new; { echo '$(3)'; echo '$(TOOL_VERSIONS)'; sha256sum $(2); } > $$$$new; \
	    if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

# Test cases from the reference model
model cases:
	python3 model/gen_cases.py --out tests/cases
	git diff --exit-code -- tests/cases
	test -z "$$(git status --porcelain -- tests/cases)"

# Testbench
bench:
	bash tb/run_bench.sh

# Synthesis
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/colorsep.v

$(eval $(call digest,synth,$(RTL) tools/synth.tcl $(SDC_FUNC) scripts/cell_counts.tcl,threads=$(THREADS)))

synth: $(NETLIST)

$(NETLIST): $(STAMPS)/synth.sum
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR),$(SDC_FUNC),$(RTL))
	tclsh scripts/cell_counts.tcl $@ $(SLOW_LIB) $(SRAM_LIB) | tee $(SYNTH_DIR)/cell_counts.txt

# Run-time SRAM view for the layout
# The kit's view limits the slew at the address and mask pins to 0.04 ns, which no cell meets at
# the slow corner and which stops repair there. The layout reads this copy without that limit;
# the constraints keep a design-wide limit and sign-off still reads the kit's view.
views: $(LAYOUT_SRAM_LIB)

$(LAYOUT_SRAM_LIB): $(SRAM_LIB)
	mkdir -p $(@D)
	sed '/^\s*max_transition\s*:\s*0\.04\s*;/d' $< > $@
	! grep -q 'max_transition *: *0\.04' $@

# Layout stages
# Each stage reads the database of the one before and saves its own, so a change restarts the
# flow from the first stage whose inputs changed.
LAYOUT_DIR := $(BUILD)/layout
LAYOUT_STAGES := floorplan power_grid scan_swap place clock_tree post_cts route final eco gds
MISSING_STAGES :=
PLACED := $(LAYOUT_DIR)/4_place
ROUTED := $(LAYOUT_DIR)/8_final
FINAL := $(LAYOUT_DIR)/9_eco

export BUILD_DIR := $(LAYOUT_DIR)
export SDC_FILE := $(SDC_FUNC)
export SRAM_LIB_LAYOUT := $(LAYOUT_SRAM_LIB)

# Run-time SRAM LEF for the router
# The kit's SRAM LEF gives its inputs no gate area, so nets into the macros escape the antenna
# check. The routing stage reads this copy, which gives each input 0.06 um2; sign-off names it
# as the macro's LEF.
SRAM_LEF := $(KIT)/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
LAYOUT_SRAM_LEF := $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_antenna.lef
export SRAM_LEF_LAYOUT := $(LAYOUT_SRAM_LEF)

$(LAYOUT_SRAM_LEF): $(SRAM_LEF)
	mkdir -p $(@D)
	sed '/^ *DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@
	test $$(grep -c 'ANTENNAGATEAREA 0.06' $@) -eq $$(grep -c 'DIRECTION INPUT' $<)

# layout_stage STAGE,DATABASE,INPUT,MORE_FILES
define layout_stage
$(eval $(call digest,$(1),flow/$(1).tcl flow/settings.tcl $(3) $(4),threads=$(LAYOUT_THREADS)))

$(1): $(LAYOUT_DIR)/$(2).odb

$(LAYOUT_DIR)/$(2).odb: $(STAMPS)/$(1).sum | $(LAYOUT_SRAM_LIB)
	mkdir -p $(LAYOUT_DIR)
	NETLIST=$(NETLIST) IN_DB=$(3) OUT_DB=$$@ $$(call run_layout,flow/$(1).tcl,$(LAYOUT_DIR)/$(2).log)
endef

$(eval $(call layout_stage,floorplan,1_floorplan,$(NETLIST)))
$(eval $(call layout_stage,power_grid,2_power_grid,$(LAYOUT_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,scan_swap,3_scan_swap,$(LAYOUT_DIR)/2_power_grid.odb))
$(eval $(call layout_stage,place,4_place,$(LAYOUT_DIR)/3_scan_swap.odb,flow/scan_chains.tcl flow/spares.tcl flow/clock_trace.tcl $(SDC_FUNC)))
$(eval $(call layout_stage,clock_tree,5_clock_tree,$(PLACED).odb,$(SDC_FUNC) flow/clock_trace.tcl))
$(eval $(call layout_stage,post_cts,6_post_cts,$(LAYOUT_DIR)/5_clock_tree.odb,$(SDC_FUNC) flow/sram_pins.tcl))
$(eval $(call layout_stage,route,7_route,$(LAYOUT_DIR)/6_post_cts.odb,$(SDC_FUNC) $(LAYOUT_SRAM_LEF) flow/sram_pins.tcl))
$(eval $(call layout_stage,final,8_final,$(LAYOUT_DIR)/7_route.odb,$(SDC_FUNC)))
$(eval $(call layout_stage,eco,9_eco,$(ROUTED).odb,$(SDC_FUNC) flow/sram_pins.tcl flow/via_resistance.tcl flow/eco_steps.tcl flow/held_wires.tcl flow/clock_pads.tcl))

# The placement, clock tree, final and ECO scripts write their DEF beside their database.
$(PLACED).def: $(PLACED).odb
	test -s $@

$(FINAL).def: $(FINAL).odb
	test -s $@

# GDS of the final layout
# KLayout merges the routed DEF with the kit's cell layouts and the SRAM layout.
PYTHON_EXE ?= python3
# The layout and sign-off read the platform's technology and cell LEFs, so the merge does too.
TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
CELL_GDS := $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(KIT)/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds

$(eval $(call digest,gds,scripts/stream_gds.py $(FINAL).def $(LAYOUT_SRAM_LEF),python=$(PYTHON_EXE)))

gds: $(FINAL).gds

$(FINAL).gds: $(STAMPS)/gds.sum
	$(PYTHON_EXE) scripts/stream_gds.py --def $(FINAL).def --lef $(TECH_LEF) --lef $(CELL_LEF) \
	    --lef $(LAYOUT_SRAM_LEF) --gds $(CELL_GDS) --gds $(SRAM_GDS) --out $@ 2>&1 | tee $(FINAL).gds.log

layout: gds

# Netlist of a stage, for the equivalence check
$(LAYOUT_DIR)/%.v: $(LAYOUT_DIR)/%.odb
	IN_DB=$< VERILOG_FILE=$@ $(call run_layout,scripts/write_views.tcl,$(LAYOUT_DIR)/$*.views.log)

# Clock insertion and skew on the repaired tree
clock_report: $(LAYOUT_DIR)/6_post_cts.odb | $(LAYOUT_SRAM_LIB)
	IN_DB=$< $(call run_layout,scripts/clock_report.tcl,$(LAYOUT_DIR)/6_post_cts.clock_report.log)

# The same on the routed layout, in each mode, on the wires that the sign-off run extracted
# (maximum RC at ss, minimum at ff), so the build's sign-off runs first. Both modes run,
# and the step fails if either fails.
clock_report_routed: $(FINAL).odb | $(LAYOUT_SRAM_LIB)
	test $(SIGNOFF_RUN)/layout/final.odb -nt $(FINAL).def || { echo "$(SIGNOFF_RUN) is older than $(FINAL).def, run the sign-off first" >&2; exit 1; }
	status=0; \
	IN_DB=$< PARASITICS_DIR=$(SIGNOFF_RUN)/parasitics \
	    $(call run_layout,scripts/clock_report.tcl,$(FINAL).clock_report.log) || status=1; \
	IN_DB=$< PARASITICS_DIR=$(SIGNOFF_RUN)/parasitics SDC_FILE=$(SDC_SHIFT) \
	    $(call run_layout,scripts/clock_report.tcl,$(FINAL).clock_report_shift.log) || status=1; \
	exit $$status

.PHONY: clock_report clock_report_routed

# Equivalence of the flow's last placed netlist with the RTL
EQUIVALENCE_NETLIST := $(PLACED).v
EQUIVALENCE_DIR := $(BUILD)/equivalence

equivalence: $(EQUIVALENCE_NETLIST) $(NETLIST)
	$(call prove_equal,$(EQUIVALENCE_NETLIST),$(SYNTH_DIR)/stages,$(EQUIVALENCE_DIR),$(RTL))

# The same for the final routed netlist
equivalence_final: $(FINAL).v $(NETLIST)
	$(call prove_equal,$(FINAL).v,$(SYNTH_DIR)/stages,$(EQUIVALENCE_DIR)_final,$(RTL))

# The final netlist is also proved in two steps, the synthesis against the RTL and then the
# final netlist against the synthesis with registers paired. The netlist under proof can be
# named on the command line, so that a step can be seen to fail on a changed copy.
SYNTH_PROOF_NETLIST := $(NETLIST)
FINAL_PROOF_NETLIST := $(FINAL).v

equivalence_synth: $(SYNTH_PROOF_NETLIST)
	$(call prove_equal,$(SYNTH_PROOF_NETLIST),$(SYNTH_DIR)/stages,$(EQUIVALENCE_DIR)_synth,$(RTL))

equivalence_final_synth: $(FINAL_PROOF_NETLIST) $(NETLIST)
	$(call prove_netlists_equal,$(NETLIST),$(FINAL_PROOF_NETLIST),$(EQUIVALENCE_DIR)_final_synth)

.PHONY: equivalence_final equivalence_synth equivalence_final_synth

# Constraints and taps on the placed design
early: $(PLACED).def
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED).def --out $(BUILD)/signoff/early

# Constraints of both modes, macros and supplies on the placed design
placed_checks: $(PLACED).odb $(LAYOUT_SRAM_LIB)
	SDC_FILE=$(SDC_FUNC) SRAM_LIB_LAYOUT=$(LAYOUT_SRAM_LIB) IN_DB=$(PLACED).odb $(call run_layout,scripts/ci_placed.tcl,$(PLACED).func_checks.log)
	SDC_FILE=$(SDC_SHIFT) SRAM_LIB_LAYOUT=$(LAYOUT_SRAM_LIB) IN_DB=$(PLACED).odb $(call run_layout,scripts/ci_placed.tcl,$(PLACED).shift_checks.log)

# Floorplan and scan targets on the placed design
FLOORPLAN_CHECK := $(firstword $(wildcard scripts/check_floorplan*.tcl))

floorplan_check: $(PLACED).odb
	@test -n "$(FLOORPLAN_CHECK)" || { echo "floorplan check: scripts/check_floorplan.tcl is not written yet" >&2; exit 1; }
	IN_DB=$(PLACED).odb $(call run_layout,$(FLOORPLAN_CHECK),$(PLACED).floorplan_check.log)

# The same runs in the four-state simulator
BENCH_FOUR_STATE_DIR := $(BUILD)/bench_four_state
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')

bench_four_state:
	mkdir -p $(BENCH_FOUR_STATE_DIR)
	@failed=0; for run in $(BENCH_RUNS); do \
	    log=$(BENCH_FOUR_STATE_DIR)/$$(echo $$run | tr -d '+').log; \
	    $(call simulate_bench,$$(echo $$run | tr ',' ' '),$$log) || true; \
	    if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|ssertion failed' $$log; then \
	        echo "$$run passed"; else echo "$$run FAILED, see $$log"; failed=$$((failed + 1)); fi; \
	done; test $$failed -eq 0

# Loop comparison of the divide step with its first revision
loop:
	bash tests/loop/compare.sh

# Scan shift and four-state reset check
# Both read the netlist of the last layout stage that has been built, or the one that
# SIMULATION_NETLIST names.
SIMULATION_NETLIST := $(FINAL).v
CELL_MODELS := $(KIT)/sky130_fd_sc_hd/verilog/primitives.v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SRAM_MODEL := tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
SCAN_DIR := $(BUILD)/scan
XPROP_DIR := $(BUILD)/xprop

scan_shift: $(SIMULATION_NETLIST)
	SCAN_JOBS=$(THREADS) tclsh scripts/scan_shift.tcl $(SIMULATION_NETLIST) $(SCAN_DIR)

xprop: $(SIMULATION_NETLIST)
	mkdir -p $(XPROP_DIR)
	$(call simulate_four_state,xprop_tb,$(CELL_MODELS) $(SRAM_MODEL) $(RTL) tests/xprop/xprop_tb.sv,$(XPROP_DIR)/rtl.log)
	grep -x 'XPROP PASS' $(XPROP_DIR)/rtl.log
	$(call simulate_four_state,xprop_tb,$(CELL_MODELS) $(SRAM_MODEL) $(SIMULATION_NETLIST) tests/xprop/xprop_tb.sv,$(XPROP_DIR)/netlist.log)
	grep -x 'XPROP PASS' $(XPROP_DIR)/netlist.log

# Asynchronous resets of each clock domain
# No flop of one domain may be cleared asynchronously by the other domain's reset.
RESET_DOMAINS_NETLIST := $(FINAL).v

reset_domains: $(RESET_DOMAINS_NETLIST)
	tclsh scripts/reset_domains.tcl $(RESET_DOMAINS_NETLIST) $(SLOW_LIB)

.PHONY: reset_domains

# Hand-off views of the final layout
# Each corner's timing model is written in a session of its own: with several corners loaded,
# every model gets the slow corner's clock-to-output. The models read the functional
# constraints without the inputs' driving cell, which they would count into every arc.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
NOMINAL_RC_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
handoff_views = $(addprefix $(1)/colorsep,.gds .lef .v _power.v _func.sdc _shift.sdc) \
    $(foreach corner,$(HANDOFF_CORNERS),$(1)/colorsep_$(corner).lib $(1)/colorsep_$(corner).spef)
HANDOFF_VIEWS := $(call handoff_views,$(HANDOFF_DIR))

handoff: $(HANDOFF_VIEWS)

$(FINAL).slow.spef $(FINAL).fast.spef: $(FINAL).odb
	test -s $@

# Each mode's SDC is the project's, with the reference pin that at_mean_arrival picks at every
# corner written in and the helper's source line left out, so that a timer without the
# sign-off install reads it. The pins are picked on sign-off's own database and parasitics,
# so the SDC files of a revision are written after its sign-off run, and a run older than
# the final layout, which judged another layout, is refused.
SIGNOFF_RUN := $(BUILD)/signoff/colorsep

# handoff_sdc FINAL,SIGNOFF_RUN,SDC_FILES
define handoff_sdc
	mkdir -p $(@D)
	test $(2)/layout/final.odb -nt $(1).def || { echo "$(2) is older than $(1).def, run the sign-off first" >&2; exit 1; }
	SIGNOFF_DIR=$(2) CORNERS="$(HANDOFF_CORNERS)" SDC_FILES="$(3)" SDC_OUT=$@ \
	    openroad -no_init -no_splash -threads $(THREADS) -exit scripts/handoff_sdc.tcl 2>&1 | tee $@.log | grep '^handoff sdc'
endef

# handoff_rules DIR,FINAL,FUNC_SDC_FILES,SIGNOFF_RUN[,SHIFT_SDC_FILES]
define handoff_rules
$(1)/colorsep.gds: $(2).gds
	mkdir -p $$(@D)
	cp $$< $$@

$(1)/colorsep_func.sdc: $(3) scripts/handoff_sdc.tcl $(4)/layout/final.odb $(foreach corner,$(HANDOFF_CORNERS),$(4)/parasitics/$(corner).spef)
	$$(call handoff_sdc,$(2),$(4),$(3))

$(1)/colorsep_shift.sdc: $(or $(5),$(SDC_SHIFT)) scripts/handoff_sdc.tcl $(4)/layout/final.odb $(foreach corner,$(HANDOFF_CORNERS),$(4)/parasitics/$(corner).spef)
	$$(call handoff_sdc,$(2),$(4),$(or $(5),$(SDC_SHIFT)))

$(1)/timing_model.sdc: $(3)
	mkdir -p $$(@D)
	cat $(3) | sed '/^\s*set_driving_cell\b/d' > $$@
	! grep -q set_driving_cell $$@

$(1)/colorsep.lef $(1)/colorsep.v $(1)/colorsep_power.v &: $(2).odb scripts/write_handoff.tcl flow/via_resistance.tcl
	mkdir -p $$(@D)
	IN_DB=$(2).odb LEF_FILE=$(1)/colorsep.lef VERILOG_FILE=$(1)/colorsep.v POWER_VERILOG_FILE=$(1)/colorsep_power.v \
	    $$(call run_layout,scripts/write_handoff.tcl,$(1)/colorsep.log)

# The ECO stages extract the slow and fast corners; the typical one is extracted here.
$(1)/colorsep_ss_100C_1v60.spef: $(2).slow.spef
	mkdir -p $$(@D)
	cp $$< $$@

$(1)/colorsep_ff_n40C_1v95.spef: $(2).fast.spef
	mkdir -p $$(@D)
	cp $$< $$@

$(1)/colorsep_tt_025C_1v80.spef: $(2).odb scripts/write_handoff.tcl flow/via_resistance.tcl
	mkdir -p $$(@D)
	IN_DB=$(2).odb RC_RULES=$(NOMINAL_RC_RULES) SPEF_FILE=$$@ \
	    $$(call run_layout,scripts/write_handoff.tcl,$(1)/colorsep_tt_025C_1v80.spef.log)

$(1)/colorsep_%.lib: $(2).odb $(1)/colorsep_%.spef $(1)/timing_model.sdc scripts/write_handoff.tcl
	CORNER=$$* IN_DB=$(2).odb SPEF_FILE=$(1)/colorsep_$$*.spef SDC_FILE=$(1)/timing_model.sdc LIBERTY_FILE=$$@ \
	    $$(call run_layout,scripts/write_handoff.tcl,$(1)/colorsep_$$*.log)
endef

$(eval $(call handoff_rules,$(HANDOFF_DIR),$(FINAL),$(SDC_FUNC),$(SIGNOFF_RUN)))

.PHONY: handoff

# Channel protection revision
# The revision's RTL, testbench, model and test cases are the base's with the patches
# in eco/ applied to a copy, so rtl/ and everything that builds the base stay as they are.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model tests design.json
ECO_DESIGN := $(ECO_SRC)/design.json

$(eval $(call digest,eco_sources,$(ECO_PATCHES) scripts/eco_design.py $(shell git ls-files $(ECO_COPIED)),))

eco_sources: $(ECO_DESIGN)

$(ECO_DESIGN): $(STAMPS)/eco_sources.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch; done
	cd $(ECO_SRC) && python3 model/gen_cases.py --out tests/cases
	python3 scripts/eco_design.py $@ $(ECO_SRC) > $@.new
	mv $@.new $@

.PHONY: eco_sources

# Synthesis of the revision
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/colorsep.v
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

$(eval $(call digest,eco_synth,$(RTL) eco/rtl.patch tools/synth.tcl $(SDC_FUNC) scripts/cell_counts.tcl,threads=$(THREADS)))

eco_synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(STAMPS)/eco_synth.sum $(ECO_DESIGN)
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	$(call synthesize,$(ECO_SYNTH_DIR),$(SDC_FUNC),$(ECO_RTL))
	tclsh scripts/cell_counts.tcl $@ $(SLOW_LIB) $(SRAM_LIB) | tee $(ECO_SYNTH_DIR)/cell_counts.txt

# Patch from the base's routed netlist to the revision's synthesis
ECO_PATCH := $(ECO_DIR)/patch.tcl

$(eval $(call digest,eco_patch,scripts/eco_patch.py eco/protect_rules.py $(FINAL).v $(ECO_NETLIST),))

eco_patch: $(ECO_PATCH)

$(ECO_PATCH): $(STAMPS)/eco_patch.sum
	python3 scripts/eco_patch.py --base $(FINAL).v --new $(ECO_NETLIST) --liberty $(SLOW_LIB) \
	    --rules eco/protect_rules.py --out $@ | tee $(ECO_DIR)/patch.log

# ECO stage on the base's routed database
# The revision's functional constraints are the base's and the two-cycle paths of the
# quasi-static configuration into the limiter's operands.
ECO_SDC_FUNC := $(SDC_FUNC) eco/colorsep_func.sdc
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_FINAL := $(ECO_LAYOUT_DIR)/10_protect

$(eval $(call digest,eco_layout,flow/protect_eco.tcl flow/settings.tcl flow/via_resistance.tcl flow/sram_pins.tcl flow/scan_links.tcl flow/eco_steps.tcl flow/held_wires.tcl $(LAYOUT_OPTIONS) $(FINAL).odb $(ECO_PATCH) $(ECO_SDC_FUNC),threads=$(LAYOUT_THREADS)))

eco_layout: $(ECO_FINAL).odb

$(ECO_FINAL).odb: $(STAMPS)/eco_layout.sum | $(LAYOUT_SRAM_LIB)
	mkdir -p $(ECO_LAYOUT_DIR)
	IN_DB=$(FINAL).odb OUT_DB=$@ PATCH_FILE=$(ECO_PATCH) SDC_FILES="$(ECO_SDC_FUNC)" \
	    $(call run_layout,flow/protect_eco.tcl,$(ECO_FINAL).log)

$(ECO_FINAL).def $(ECO_FINAL).slow.spef $(ECO_FINAL).fast.spef $(ECO_FINAL).spef: $(ECO_FINAL).odb
	test -s $@

$(ECO_FINAL).v: $(ECO_FINAL).odb
	IN_DB=$< VERILOG_FILE=$@ $(call run_layout,scripts/write_views.tcl,$(ECO_FINAL).views.log)

$(eval $(call digest,eco_gds,scripts/stream_gds.py $(ECO_FINAL).def $(LAYOUT_SRAM_LEF),python=$(PYTHON_EXE)))

eco_gds: $(ECO_FINAL).gds

$(ECO_FINAL).gds: $(STAMPS)/eco_gds.sum
	$(PYTHON_EXE) scripts/stream_gds.py --def $(ECO_FINAL).def --lef $(TECH_LEF) --lef $(CELL_LEF) \
	    --lef $(LAYOUT_SRAM_LEF) --gds $(CELL_GDS) --gds $(SRAM_GDS) --out $@ 2>&1 | tee $(ECO_FINAL).gds.log

# Hand-off views of the revision
ECO_HANDOFF_DIR := $(ECO_DIR)/handoff
ECO_HANDOFF_VIEWS := $(call handoff_views,$(ECO_HANDOFF_DIR))

eco_handoff: $(ECO_HANDOFF_VIEWS)

ECO_SIGNOFF_RUN := $(BUILD)/signoff/colorsep-eco

$(eval $(call handoff_rules,$(ECO_HANDOFF_DIR),$(ECO_FINAL),$(ECO_SDC_FUNC),$(ECO_SIGNOFF_RUN)))

.PHONY: eco_handoff

# Equivalence of the revision's synthesis and final netlist with the patched RTL
ECO_SYNTH_PROOF_NETLIST := $(ECO_NETLIST)
ECO_FINAL_PROOF_NETLIST := $(ECO_FINAL).v

eco_equivalence_synth: $(ECO_SYNTH_PROOF_NETLIST) $(ECO_DESIGN)
	$(call prove_equal,$(ECO_SYNTH_PROOF_NETLIST),$(ECO_SYNTH_DIR)/stages,$(ECO_DIR)/equivalence_synth,$(ECO_RTL))

eco_equivalence: $(ECO_FINAL).v $(ECO_NETLIST)
	$(call prove_equal,$(ECO_FINAL).v,$(ECO_SYNTH_DIR)/stages $(SYNTH_DIR)/stages,$(ECO_DIR)/equivalence,$(ECO_RTL))

# The final netlist against the revision's synthesis, registers paired. The spare flops that
# the ECO took carry their registers' names, so they pair like any other.
eco_equivalence_final_synth: $(ECO_FINAL_PROOF_NETLIST) $(ECO_NETLIST)
	$(call prove_netlists_equal,$(ECO_NETLIST),$(ECO_FINAL_PROOF_NETLIST),$(ECO_DIR)/equivalence_final_synth)

.PHONY: eco_synth eco_patch eco_layout eco_gds eco_equivalence eco_equivalence_synth eco_equivalence_final_synth

# Project checks on the revision
# The same scripts as for the base, on the revision's database, netlist and RTL.
ECO_SCAN_DIR := $(ECO_DIR)/scan
ECO_XPROP_DIR := $(ECO_DIR)/xprop

eco_power_sources: $(ECO_FINAL).def
	python3 scripts/power_sources.py --def $< --out $(ECO_DIR)/colorsep.sources.toml
	cmp $(ECO_DIR)/colorsep.sources.toml signoff/colorsep.sources.toml

eco_clock_report_routed: $(ECO_FINAL).odb | $(LAYOUT_SRAM_LIB)
	test $(ECO_SIGNOFF_RUN)/layout/final.odb -nt $(ECO_FINAL).def || { echo "$(ECO_SIGNOFF_RUN) is older than $(ECO_FINAL).def, run the sign-off first" >&2; exit 1; }
	status=0; \
	IN_DB=$< PARASITICS_DIR=$(ECO_SIGNOFF_RUN)/parasitics \
	    $(call run_layout,scripts/clock_report.tcl,$(ECO_FINAL).clock_report.log) || status=1; \
	IN_DB=$< PARASITICS_DIR=$(ECO_SIGNOFF_RUN)/parasitics SDC_FILE=$(SDC_SHIFT) \
	    $(call run_layout,scripts/clock_report.tcl,$(ECO_FINAL).clock_report_shift.log) || status=1; \
	exit $$status

# The base's chains of 523 and 88 flops, with two PROTECT flops in each of the four
# pix_clk chains nearest the limiter's spare group, as the ECO stage's log lists them.
ECO_SCAN_LENGTHS := 523 523 523 523 525 525 525 525 88

eco_scan_shift: $(ECO_FINAL).v
	SCAN_JOBS=$(THREADS) SCAN_LENGTHS="$(ECO_SCAN_LENGTHS)" tclsh scripts/scan_shift.tcl $(ECO_FINAL).v $(ECO_SCAN_DIR)

eco_xprop: $(ECO_FINAL).v $(ECO_DESIGN)
	mkdir -p $(ECO_XPROP_DIR)
	$(call simulate_four_state,xprop_tb,$(CELL_MODELS) $(SRAM_MODEL) $(ECO_RTL) tests/xprop/xprop_tb.sv,$(ECO_XPROP_DIR)/rtl.log)
	grep -x 'XPROP PASS' $(ECO_XPROP_DIR)/rtl.log
	$(call simulate_four_state,xprop_tb,$(CELL_MODELS) $(SRAM_MODEL) $(ECO_FINAL).v tests/xprop/xprop_tb.sv,$(ECO_XPROP_DIR)/netlist.log)
	grep -x 'XPROP PASS' $(ECO_XPROP_DIR)/netlist.log

eco_reset_domains: $(ECO_FINAL).v
	tclsh scripts/reset_domains.tcl $(ECO_FINAL).v $(SLOW_LIB)

eco_floorplan_check: $(ECO_FINAL).odb
	IN_DB=$(ECO_FINAL).odb $(call run_layout,$(FLOORPLAN_CHECK),$(ECO_FINAL).floorplan_check.log)

eco_cell_count: $(FINAL).def $(ECO_FINAL).def
	python3 scripts/eco_cell_count.py --start $(FINAL).def --final $(ECO_FINAL).def | tee $(ECO_DIR)/cell_count.txt

# The revision's clock nets and SRAM pin wires against the base's, shape for shape
eco_clock_wires: $(FINAL).def $(ECO_FINAL).def
	python3 scripts/clock_wires.py --base $(FINAL).def --revision $(ECO_FINAL).def | tee $(ECO_DIR)/clock_wires.txt

# The revision at PROTECT's reset value against the base, result for result
eco_compare: eco_sources
	bash tests/eco/compare_base.sh $(ECO_SRC)

ECO_SIGNOFF_CONFIG := signoff/colorsep_eco.toml

eco_sign_off: eco_sources eco_gds
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)

.PHONY: eco_power_sources eco_clock_report_routed eco_scan_shift eco_xprop eco_reset_domains eco_floorplan_check \
    eco_cell_count eco_sign_off eco_compare

# Metal-only revision
# The channel protection revision with the lock and the revision register, whose RTL,
# testbench, model and test cases are the base's with the patches in eco/ and then those
# in metal/ applied to a copy. Its layout changes only metal and via layers of the channel
# protection revision's final database.
METAL_DIR := $(BUILD)/metal
METAL_SRC := $(METAL_DIR)/src
METAL_PATCHES := $(ECO_PATCHES) $(sort $(wildcard metal/*.patch))
METAL_DESIGN := $(METAL_SRC)/design.json

$(eval $(call digest,metal_sources,$(METAL_PATCHES) scripts/eco_design.py $(shell git ls-files $(ECO_COPIED)),))

metal_sources: $(METAL_DESIGN)

$(METAL_DESIGN): $(STAMPS)/metal_sources.sum
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r $(ECO_COPIED) $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(METAL_SRC) < $$patch; done
	cd $(METAL_SRC) && python3 model/gen_cases.py --out tests/cases
	python3 scripts/eco_design.py $@ $(METAL_SRC) > $@.new
	mv $@.new $@

# Synthesis of the revision
METAL_SYNTH_DIR := $(METAL_DIR)/synth
METAL_NETLIST := $(METAL_SYNTH_DIR)/colorsep.v
METAL_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_DESIGN)"))["files"]))')

$(eval $(call digest,metal_synth,$(RTL) eco/rtl.patch metal/rtl.patch tools/synth.tcl $(SDC_FUNC) scripts/cell_counts.tcl,threads=$(THREADS)))

metal_synth: $(METAL_NETLIST)

$(METAL_NETLIST): $(STAMPS)/metal_synth.sum $(METAL_DESIGN)
	rm -rf $(METAL_SYNTH_DIR)
	mkdir -p $(METAL_SYNTH_DIR)
	$(call synthesize,$(METAL_SYNTH_DIR),$(SDC_FUNC),$(METAL_RTL))
	tclsh scripts/cell_counts.tcl $@ $(SLOW_LIB) $(SRAM_LIB) | tee $(METAL_SYNTH_DIR)/cell_counts.txt

.PHONY: metal_sources metal_synth

# The revision with LOCK clear against the channel protection revision, result by result
metal_compare: metal_sources eco_sources
	bash tests/metal/compare_protect.sh $(METAL_SRC) $(ECO_SRC)

# Hand-written mutants of the lock and the revision register, each run on the lock runs
metal_mutants: metal_sources
	python3 tests/metal/mutants.py --source $(METAL_SRC) --work $(METAL_DIR)/mutants --parallel $(THREADS)

.PHONY: metal_compare metal_mutants

# Metal-only stage on the channel protection revision's final database
METAL_LAYOUT_DIR := $(METAL_DIR)/layout
METAL_FINAL := $(METAL_LAYOUT_DIR)/11_metal
METAL_PATCH := metal/patch.tcl

$(eval $(call digest,metal_layout,flow/metal_eco.tcl flow/settings.tcl flow/via_resistance.tcl flow/sram_pins.tcl flow/scan_links.tcl flow/eco_steps.tcl flow/held_wires.tcl $(ECO_FINAL).odb $(METAL_PATCH) $(ECO_SDC_FUNC),threads=$(LAYOUT_THREADS)))

metal_layout: $(METAL_FINAL).odb

$(METAL_FINAL).odb: $(STAMPS)/metal_layout.sum | $(LAYOUT_SRAM_LIB)
	mkdir -p $(METAL_LAYOUT_DIR)
	IN_DB=$(ECO_FINAL).odb OUT_DB=$@ PATCH_FILE=$(METAL_PATCH) SDC_FILES="$(ECO_SDC_FUNC)" \
	    $(call run_layout,flow/metal_eco.tcl,$(METAL_FINAL).log)

$(METAL_FINAL).def $(METAL_FINAL).slow.spef $(METAL_FINAL).fast.spef $(METAL_FINAL).spef: $(METAL_FINAL).odb
	test -s $@

$(METAL_FINAL).v: $(METAL_FINAL).odb
	IN_DB=$< VERILOG_FILE=$@ $(call run_layout,scripts/write_views.tcl,$(METAL_FINAL).views.log)

$(eval $(call digest,metal_gds,scripts/stream_gds.py $(METAL_FINAL).def $(LAYOUT_SRAM_LEF),python=$(PYTHON_EXE)))

metal_gds: $(METAL_FINAL).gds

$(METAL_FINAL).gds: $(STAMPS)/metal_gds.sum
	$(PYTHON_EXE) scripts/stream_gds.py --def $(METAL_FINAL).def --lef $(TECH_LEF) --lef $(CELL_LEF) \
	    --lef $(LAYOUT_SRAM_LEF) --gds $(CELL_GDS) --gds $(SRAM_GDS) --out $@ 2>&1 | tee $(METAL_FINAL).gds.log

.PHONY: metal_layout metal_gds

# Equivalence of the revision's synthesis and final netlist with its RTL
METAL_SYNTH_PROOF_NETLIST := $(METAL_NETLIST)
METAL_FINAL_PROOF_NETLIST := $(METAL_FINAL).v

metal_equivalence_synth: $(METAL_SYNTH_PROOF_NETLIST) $(METAL_DESIGN)
	$(call prove_equal,$(METAL_SYNTH_PROOF_NETLIST),$(METAL_SYNTH_DIR)/stages,$(METAL_DIR)/equivalence_synth,$(METAL_RTL))

metal_equivalence: $(METAL_FINAL).v $(METAL_NETLIST)
	$(call prove_equal,$(METAL_FINAL).v,$(METAL_SYNTH_DIR)/stages $(ECO_SYNTH_DIR)/stages $(SYNTH_DIR)/stages,$(METAL_DIR)/equivalence,$(METAL_RTL))

# The LOCK register is a spare flop that took the register's name, so it pairs like any other.
metal_equivalence_final_synth: $(METAL_FINAL_PROOF_NETLIST) $(METAL_NETLIST)
	$(call prove_netlists_equal,$(METAL_NETLIST),$(METAL_FINAL_PROOF_NETLIST),$(METAL_DIR)/equivalence_final_synth)

.PHONY: metal_equivalence_synth metal_equivalence metal_equivalence_final_synth

# Project checks on the revision
METAL_SCAN_DIR := $(METAL_DIR)/scan
METAL_XPROP_DIR := $(METAL_DIR)/xprop

metal_power_sources: $(METAL_FINAL).def
	python3 scripts/power_sources.py --def $< --out $(METAL_DIR)/colorsep.sources.toml
	cmp $(METAL_DIR)/colorsep.sources.toml signoff/colorsep.sources.toml

metal_clock_report_routed: $(METAL_FINAL).odb | $(LAYOUT_SRAM_LIB)
	test $(METAL_SIGNOFF_RUN)/layout/final.odb -nt $(METAL_FINAL).def || { echo "$(METAL_SIGNOFF_RUN) is older than $(METAL_FINAL).def, run the sign-off first" >&2; exit 1; }
	status=0; \
	IN_DB=$< PARASITICS_DIR=$(METAL_SIGNOFF_RUN)/parasitics \
	    $(call run_layout,scripts/clock_report.tcl,$(METAL_FINAL).clock_report.log) || status=1; \
	IN_DB=$< PARASITICS_DIR=$(METAL_SIGNOFF_RUN)/parasitics SDC_FILE=$(SDC_SHIFT) \
	    $(call run_layout,scripts/clock_report.tcl,$(METAL_FINAL).clock_report_shift.log) || status=1; \
	exit $$status

# The channel protection revision's chains, with the LOCK register in the first, as the
# stage's log lists them.
METAL_SCAN_LENGTHS := 524 523 523 523 525 525 525 525 88

metal_scan_shift: $(METAL_FINAL).v
	SCAN_JOBS=$(THREADS) SCAN_LENGTHS="$(METAL_SCAN_LENGTHS)" tclsh scripts/scan_shift.tcl $(METAL_FINAL).v $(METAL_SCAN_DIR)

metal_xprop: $(METAL_FINAL).v $(METAL_DESIGN)
	mkdir -p $(METAL_XPROP_DIR)
	$(call simulate_four_state,xprop_tb,$(CELL_MODELS) $(SRAM_MODEL) $(METAL_RTL) tests/xprop/xprop_tb.sv,$(METAL_XPROP_DIR)/rtl.log)
	grep -x 'XPROP PASS' $(METAL_XPROP_DIR)/rtl.log
	$(call simulate_four_state,xprop_tb,$(CELL_MODELS) $(SRAM_MODEL) $(METAL_FINAL).v tests/xprop/xprop_tb.sv,$(METAL_XPROP_DIR)/netlist.log)
	grep -x 'XPROP PASS' $(METAL_XPROP_DIR)/netlist.log

metal_reset_domains: $(METAL_FINAL).v
	tclsh scripts/reset_domains.tcl $(METAL_FINAL).v $(SLOW_LIB)

metal_floorplan_check: $(METAL_FINAL).odb
	IN_DB=$(METAL_FINAL).odb $(call run_layout,$(FLOORPLAN_CHECK),$(METAL_FINAL).floorplan_check.log)

metal_cell_count: $(ECO_FINAL).def $(METAL_FINAL).def
	python3 scripts/eco_cell_count.py --start $(ECO_FINAL).def --final $(METAL_FINAL).def | tee $(METAL_DIR)/cell_count.txt

# The revision's clock nets and SRAM pin wires against the channel protection revision's
metal_clock_wires: $(ECO_FINAL).def $(METAL_FINAL).def
	python3 scripts/clock_wires.py --base $(ECO_FINAL).def --revision $(METAL_FINAL).def | tee $(METAL_DIR)/clock_wires.txt

METAL_SIGNOFF_CONFIG := signoff/colorsep_metal.toml
METAL_SIGNOFF_RUN := $(BUILD)/signoff/colorsep-metal

metal_sign_off: metal_sources metal_synth metal_gds
	signoff run $(METAL_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)

metal_signoff_figures:
	$(call signoff_figures,$(METAL_DIR),$(METAL_SIGNOFF_RUN),$(ECO_SDC_FUNC))

.PHONY: metal_power_sources metal_clock_report_routed metal_scan_shift metal_xprop metal_reset_domains \
    metal_floorplan_check metal_cell_count metal_clock_wires metal_sign_off metal_signoff_figures

# Hand-off views of the revision
METAL_HANDOFF_DIR := $(METAL_DIR)/handoff
METAL_HANDOFF_VIEWS := $(call handoff_views,$(METAL_HANDOFF_DIR))

metal_handoff: $(METAL_HANDOFF_VIEWS)

$(eval $(call handoff_rules,$(METAL_HANDOFF_DIR),$(METAL_FINAL),$(ECO_SDC_FUNC),$(METAL_SIGNOFF_RUN)))

metal_handoff_sdc_check: $(METAL_HANDOFF_DIR)/colorsep_func.sdc $(METAL_HANDOFF_DIR)/colorsep_shift.sdc
	$(call handoff_sdc_check,$(METAL_DIR),$(METAL_HANDOFF_DIR),$(METAL_SIGNOFF_RUN),$(ECO_SDC_FUNC))

.PHONY: metal_handoff metal_handoff_sdc_check

# Masks of the metal-only revision
# The layers that differ between the channel protection revision's GDS and this revision's,
# by XOR of each layer. Only the drawing layers of mcon, met1 to met4 and via to via3 may
# differ. Their pin and label datatypes may not, because the revision moves no port and no
# cell, so a change there is a moved pin, not a mask.
METAL_MASKS_BEFORE := $(ECO_FINAL).gds
METAL_MASKS_AFTER := $(METAL_FINAL).gds
METAL_MASKS_TABLE := $(METAL_HANDOFF_DIR)/masks.txt
METAL_MASK_LAYERS := mcon met1 via met2 via2 met3 via3 met4

metal_masks: $(METAL_MASKS_BEFORE) $(METAL_MASKS_AFTER)
	mkdir -p $(dir $(METAL_MASKS_TABLE))
	$(PYTHON_EXE) scripts/mask_xor.py --before $(METAL_MASKS_BEFORE) --after $(METAL_MASKS_AFTER) \
	    --allow $(METAL_MASK_LAYERS) --threads $(THREADS) --out $(METAL_MASKS_TABLE)

# Spare cells left after the revision, and the parts of the core that no spare gate reaches
SPARE_DEF := $(METAL_FINAL).def
SPARE_MAP := $(METAL_DIR)/spares.txt

metal_spares: $(SPARE_DEF) | $(LAYOUT_SRAM_LEF)
	mkdir -p $(dir $(SPARE_MAP))
	python3 scripts/spare_map.py --def $(SPARE_DEF) --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(LAYOUT_SRAM_LEF) \
	    --out $(SPARE_MAP)

.PHONY: metal_masks metal_spares

# Compact derivative
# The metal-only revision's function in a square slot, built from its RTL through every stage
# as a new part. Its sources are made as the metal-only revision's are, from rtl/ and the
# patches of both revisions, and compact_sources_check holds them equal to that revision's,
# file for file. Its layout runs the base's stages with the settings of
# flow/compact_settings.tcl read after the base's, into build/compact/layout.
COMPACT_DIR := $(BUILD)/compact
COMPACT_SRC := $(COMPACT_DIR)/src
COMPACT_DESIGN := $(COMPACT_SRC)/design.json
COMPACT_SETTINGS := flow/compact_settings.tcl

$(eval $(call digest,compact_sources,$(METAL_PATCHES) scripts/eco_design.py $(shell git ls-files $(ECO_COPIED)),))

compact_sources: $(COMPACT_DESIGN)

$(COMPACT_DESIGN): $(STAMPS)/compact_sources.sum
	rm -rf $(COMPACT_SRC)
	mkdir -p $(COMPACT_SRC)
	cp -r $(ECO_COPIED) $(COMPACT_SRC)/
	for patch in $(METAL_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(COMPACT_SRC) < $$patch; done
	cd $(COMPACT_SRC) && python3 model/gen_cases.py --out tests/cases
	python3 scripts/eco_design.py $@ $(COMPACT_SRC) > $@.new
	mv $@.new $@

# The derivative's sources against the metal-only revision's, file for file. COMPACT_CHECKED
# names the folder under test, so that the check can be seen to fail on a changed copy.
COMPACT_CHECKED := $(COMPACT_SRC)

# design.json names each file by its folder, so it is compared with the folders taken out.
# Python's byte-code caches, which the case generator may leave beside the model, are no
# sources and are left out.
compact_sources_check: $(COMPACT_DESIGN) $(METAL_DESIGN)
	diff -r --exclude=design.json --exclude=__pycache__ $(METAL_SRC) $(COMPACT_CHECKED)
	diff <(sed 's|$(METAL_SRC)/|SOURCES/|g' $(METAL_DESIGN)) \
	    <(sed 's|$(COMPACT_CHECKED)/|SOURCES/|g; s|$(COMPACT_SRC)/|SOURCES/|g' $(COMPACT_CHECKED)/design.json)
	@echo "compact sources: $$(find $(COMPACT_CHECKED) -type f -not -path '*/__pycache__/*' | wc -l) files equal to the metal-only revision's"

.PHONY: compact_sources compact_sources_check

# Synthesis of the derivative
COMPACT_SYNTH_DIR := $(COMPACT_DIR)/synth
COMPACT_NETLIST := $(COMPACT_SYNTH_DIR)/colorsep.v
COMPACT_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(COMPACT_DESIGN)"))["files"]))')

$(eval $(call digest,compact_synth,$(RTL) eco/rtl.patch metal/rtl.patch tools/synth.tcl $(SDC_FUNC) scripts/cell_counts.tcl,threads=$(THREADS)))

compact_synth: $(COMPACT_NETLIST)

$(COMPACT_NETLIST): $(STAMPS)/compact_synth.sum $(COMPACT_DESIGN)
	rm -rf $(COMPACT_SYNTH_DIR)
	mkdir -p $(COMPACT_SYNTH_DIR)
	$(call synthesize,$(COMPACT_SYNTH_DIR),$(SDC_FUNC),$(COMPACT_RTL))
	tclsh scripts/cell_counts.tcl $@ $(SLOW_LIB) $(SRAM_LIB) | tee $(COMPACT_SYNTH_DIR)/cell_counts.txt

.PHONY: compact_synth

# Layout stages of the derivative
# The functional constraints are the metal-only revision's: the base's and the two-cycle
# paths of the configuration into the limiter's operands.
COMPACT_LAYOUT_DIR := $(COMPACT_DIR)/layout
COMPACT_SDC_FUNC := $(ECO_SDC_FUNC)
COMPACT_PLACED := $(COMPACT_LAYOUT_DIR)/4_place
COMPACT_ROUTED := $(COMPACT_LAYOUT_DIR)/8_final
COMPACT_FINAL := $(COMPACT_LAYOUT_DIR)/9_eco
COMPACT_ENV = BUILD_DIR=$(COMPACT_LAYOUT_DIR) LAYOUT_SETTINGS=$(COMPACT_SETTINGS) SDC_FILE="$(COMPACT_SDC_FUNC)"

# compact_stage STAGE,DATABASE,INPUT,MORE_FILES
define compact_stage
$(eval $(call digest,compact_$(1),flow/$(1).tcl flow/settings.tcl $(COMPACT_SETTINGS) $(3) $(4),threads=$(LAYOUT_THREADS)))

compact_$(1): $(COMPACT_LAYOUT_DIR)/$(2).odb

$(COMPACT_LAYOUT_DIR)/$(2).odb: $(STAMPS)/compact_$(1).sum | $(LAYOUT_SRAM_LIB)
	mkdir -p $(COMPACT_LAYOUT_DIR)
	$(COMPACT_ENV) NETLIST=$(COMPACT_NETLIST) IN_DB=$(3) OUT_DB=$$@ $$(call run_layout,flow/$(1).tcl,$(COMPACT_LAYOUT_DIR)/$(2).log)
endef

$(eval $(call compact_stage,floorplan,1_floorplan,$(COMPACT_NETLIST)))
$(eval $(call compact_stage,power_grid,2_power_grid,$(COMPACT_LAYOUT_DIR)/1_floorplan.odb))
$(eval $(call compact_stage,scan_swap,3_scan_swap,$(COMPACT_LAYOUT_DIR)/2_power_grid.odb))
$(eval $(call compact_stage,place,4_place,$(COMPACT_LAYOUT_DIR)/3_scan_swap.odb,flow/scan_chains.tcl flow/spares.tcl flow/spare_grid.tcl flow/clock_trace.tcl $(COMPACT_SDC_FUNC)))
$(eval $(call compact_stage,clock_tree,5_clock_tree,$(COMPACT_PLACED).odb,$(COMPACT_SDC_FUNC) flow/clock_trace.tcl))
$(eval $(call compact_stage,post_cts,6_post_cts,$(COMPACT_LAYOUT_DIR)/5_clock_tree.odb,$(COMPACT_SDC_FUNC) flow/sram_pins.tcl))
$(eval $(call compact_stage,route,7_route,$(COMPACT_LAYOUT_DIR)/6_post_cts.odb,$(COMPACT_SDC_FUNC) $(LAYOUT_SRAM_LEF) flow/sram_pins.tcl))
$(eval $(call compact_stage,final,8_final,$(COMPACT_LAYOUT_DIR)/7_route.odb,$(COMPACT_SDC_FUNC)))
$(eval $(call compact_stage,eco,9_eco,$(COMPACT_ROUTED).odb,$(COMPACT_SDC_FUNC) flow/sram_pins.tcl flow/via_resistance.tcl flow/eco_steps.tcl flow/held_wires.tcl flow/clock_pads.tcl))

# The placement and ECO stages write their DEF and parasitics beside their database.
$(COMPACT_PLACED).def: $(COMPACT_PLACED).odb
	test -s $@

$(COMPACT_FINAL).def $(COMPACT_FINAL).slow.spef $(COMPACT_FINAL).fast.spef $(COMPACT_FINAL).spef: $(COMPACT_FINAL).odb
	test -s $@

$(COMPACT_LAYOUT_DIR)/%.v: $(COMPACT_LAYOUT_DIR)/%.odb
	$(COMPACT_ENV) IN_DB=$< VERILOG_FILE=$@ $(call run_layout,scripts/write_views.tcl,$(COMPACT_LAYOUT_DIR)/$*.views.log)

$(eval $(call digest,compact_gds,scripts/stream_gds.py $(COMPACT_FINAL).def $(LAYOUT_SRAM_LEF),python=$(PYTHON_EXE)))

compact_gds: $(COMPACT_FINAL).gds

$(COMPACT_FINAL).gds: $(STAMPS)/compact_gds.sum
	$(PYTHON_EXE) scripts/stream_gds.py --def $(COMPACT_FINAL).def --lef $(TECH_LEF) --lef $(CELL_LEF) \
	    --lef $(LAYOUT_SRAM_LEF) --gds $(CELL_GDS) --gds $(SRAM_GDS) --out $@ 2>&1 | tee $(COMPACT_FINAL).gds.log

compact_layout: compact_gds

.PHONY: compact_floorplan compact_power_grid compact_scan_swap compact_place compact_clock_tree compact_post_cts \
    compact_route compact_final compact_eco compact_gds compact_layout

# Equivalence of the derivative's synthesis and final netlist with its RTL
COMPACT_SYNTH_PROOF_NETLIST := $(COMPACT_NETLIST)
COMPACT_FINAL_PROOF_NETLIST := $(COMPACT_FINAL).v

compact_equivalence_synth: $(COMPACT_SYNTH_PROOF_NETLIST) $(COMPACT_DESIGN)
	$(call prove_equal,$(COMPACT_SYNTH_PROOF_NETLIST),$(COMPACT_SYNTH_DIR)/stages,$(COMPACT_DIR)/equivalence_synth,$(COMPACT_RTL))

compact_equivalence: $(COMPACT_FINAL).v $(COMPACT_NETLIST)
	$(call prove_equal,$(COMPACT_FINAL).v,$(COMPACT_SYNTH_DIR)/stages,$(COMPACT_DIR)/equivalence,$(COMPACT_RTL))

compact_equivalence_final_synth: $(COMPACT_FINAL_PROOF_NETLIST) $(COMPACT_NETLIST)
	$(call prove_netlists_equal,$(COMPACT_NETLIST),$(COMPACT_FINAL_PROOF_NETLIST),$(COMPACT_DIR)/equivalence_final_synth)

.PHONY: compact_equivalence_synth compact_equivalence compact_equivalence_final_synth

# Project checks on the derivative
# The base's scripts, on the derivative's database, netlist and RTL, with its settings.
COMPACT_SCAN_DIR := $(COMPACT_DIR)/scan
COMPACT_XPROP_DIR := $(COMPACT_DIR)/xprop
COMPACT_SOURCES_TOML := signoff/colorsep_compact.sources.toml

compact_power_sources: $(COMPACT_FINAL).def
	python3 scripts/power_sources.py --def $< --out $(COMPACT_DIR)/colorsep_compact.sources.toml
	cmp $(COMPACT_DIR)/colorsep_compact.sources.toml $(COMPACT_SOURCES_TOML)

compact_clock_report: $(COMPACT_LAYOUT_DIR)/6_post_cts.odb | $(LAYOUT_SRAM_LIB)
	$(COMPACT_ENV) SDC_FILE=$(SDC_FUNC) IN_DB=$< $(call run_layout,scripts/clock_report.tcl,$(COMPACT_LAYOUT_DIR)/6_post_cts.clock_report.log)

compact_clock_report_routed: $(COMPACT_FINAL).odb | $(LAYOUT_SRAM_LIB)
	test $(COMPACT_SIGNOFF_RUN)/layout/final.odb -nt $(COMPACT_FINAL).def || { echo "$(COMPACT_SIGNOFF_RUN) is older than $(COMPACT_FINAL).def, run the sign-off first" >&2; exit 1; }
	status=0; \
	$(COMPACT_ENV) SDC_FILE=$(SDC_FUNC) IN_DB=$< PARASITICS_DIR=$(COMPACT_SIGNOFF_RUN)/parasitics \
	    $(call run_layout,scripts/clock_report.tcl,$(COMPACT_FINAL).clock_report.log) || status=1; \
	$(COMPACT_ENV) SDC_FILE=$(SDC_SHIFT) IN_DB=$< PARASITICS_DIR=$(COMPACT_SIGNOFF_RUN)/parasitics \
	    $(call run_layout,scripts/clock_report.tcl,$(COMPACT_FINAL).clock_report_shift.log) || status=1; \
	exit $$status

compact_scan_shift: $(COMPACT_FINAL).v
	SCAN_JOBS=$(THREADS) tclsh scripts/scan_shift.tcl $(COMPACT_FINAL).v $(COMPACT_SCAN_DIR)

compact_xprop: $(COMPACT_FINAL).v $(COMPACT_DESIGN)
	mkdir -p $(COMPACT_XPROP_DIR)
	$(call simulate_four_state,xprop_tb,$(CELL_MODELS) $(SRAM_MODEL) $(COMPACT_RTL) tests/xprop/xprop_tb.sv,$(COMPACT_XPROP_DIR)/rtl.log)
	grep -x 'XPROP PASS' $(COMPACT_XPROP_DIR)/rtl.log
	$(call simulate_four_state,xprop_tb,$(CELL_MODELS) $(SRAM_MODEL) $(COMPACT_FINAL).v tests/xprop/xprop_tb.sv,$(COMPACT_XPROP_DIR)/netlist.log)
	grep -x 'XPROP PASS' $(COMPACT_XPROP_DIR)/netlist.log

compact_reset_domains: $(COMPACT_FINAL).v
	tclsh scripts/reset_domains.tcl $(COMPACT_FINAL).v $(SLOW_LIB)

compact_floorplan_check: $(COMPACT_FINAL).odb
	$(COMPACT_ENV) IN_DB=$(COMPACT_FINAL).odb $(call run_layout,$(FLOORPLAN_CHECK),$(COMPACT_FINAL).floorplan_check.log)

# The same on the placed design, which CI runs
compact_floorplan_check_placed: $(COMPACT_PLACED).odb
	$(COMPACT_ENV) IN_DB=$(COMPACT_PLACED).odb $(call run_layout,$(FLOORPLAN_CHECK),$(COMPACT_PLACED).floorplan_check.log)

# Spare map of the derivative: every site of the core outside the macros within the ECO
# stage's reach (Manhattan) of a spare gate, and the spares' share of the cell area
COMPACT_SPARE_DEF := $(COMPACT_FINAL).def
COMPACT_SPARE_MAP := $(COMPACT_DIR)/spares.txt
COMPACT_SPARE_REACH := 150
COMPACT_SPARE_SHARE := 3.0

# The same on the placed design, which CI runs
compact_spare_map_placed: $(COMPACT_PLACED).def | $(LAYOUT_SRAM_LEF)
	python3 scripts/spare_map.py --def $(COMPACT_PLACED).def --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(LAYOUT_SRAM_LEF) \
	    --metric manhattan --reach $(COMPACT_SPARE_REACH) --require-reach --max-share $(COMPACT_SPARE_SHARE) \
	    --out $(COMPACT_DIR)/spares_placed.txt

compact_spare_map: $(COMPACT_SPARE_DEF) | $(LAYOUT_SRAM_LEF)
	mkdir -p $(dir $(COMPACT_SPARE_MAP))
	python3 scripts/spare_map.py --def $(COMPACT_SPARE_DEF) --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(LAYOUT_SRAM_LEF) \
	    --metric manhattan --reach $(COMPACT_SPARE_REACH) --require-reach --max-share $(COMPACT_SPARE_SHARE) \
	    --out $(COMPACT_SPARE_MAP)

COMPACT_SIGNOFF_CONFIG := signoff/colorsep_compact.toml
COMPACT_SIGNOFF_RUN := $(BUILD)/signoff/colorsep-compact

compact_sign_off: compact_sources compact_synth compact_gds
	signoff run $(COMPACT_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)

compact_signoff_figures:
	$(call signoff_figures,$(COMPACT_DIR),$(COMPACT_SIGNOFF_RUN),$(COMPACT_SDC_FUNC))

.PHONY: compact_power_sources compact_clock_report compact_clock_report_routed compact_scan_shift compact_xprop \
    compact_reset_domains compact_floorplan_check compact_floorplan_check_placed compact_spare_map compact_spare_map_placed \
    compact_sign_off \
    compact_signoff_figures

# Hand-off views of the derivative
COMPACT_HANDOFF_DIR := $(COMPACT_DIR)/handoff
COMPACT_HANDOFF_VIEWS := $(call handoff_views,$(COMPACT_HANDOFF_DIR))

compact_handoff: $(COMPACT_HANDOFF_VIEWS)

$(eval $(call handoff_rules,$(COMPACT_HANDOFF_DIR),$(COMPACT_FINAL),$(COMPACT_SDC_FUNC),$(COMPACT_SIGNOFF_RUN)))

compact_handoff_sdc_check: $(COMPACT_HANDOFF_DIR)/colorsep_func.sdc $(COMPACT_HANDOFF_DIR)/colorsep_shift.sdc
	$(call handoff_sdc_check,$(COMPACT_DIR),$(COMPACT_HANDOFF_DIR),$(COMPACT_SIGNOFF_RUN),$(COMPACT_SDC_FUNC))

.PHONY: compact_handoff compact_handoff_sdc_check

# Faster grade
# The metal-only revision's function with the pixel clock at 100 MHz, in the base's slot,
# built from its RTL through every stage as a new part. Its sources are the metal-only
# revision's with fast/rtl.patch applied, which restructures the paths that miss at 10 ns,
# and its layout runs the base's stages with flow/fast_settings.tcl read after the base's
# settings, into build/fast/layout.
FAST_DIR := $(BUILD)/fast
FAST_SRC := $(FAST_DIR)/src
FAST_DESIGN := $(FAST_SRC)/design.json
FAST_SETTINGS := flow/fast_settings.tcl
# FAST_RTL_PATCH may name another patch, to try a change in a build folder of its own.
FAST_RTL_PATCH := $(wildcard fast/rtl.patch)
FAST_PATCHES := $(METAL_PATCHES) $(FAST_RTL_PATCH)
FAST_PERIOD := 10.0

# Constraints of the grade
# Both modes read the period first and the crossing bounds last. The functional mode also
# takes the revisions' two-cycle paths of the configuration into the limiter's operands.
FAST_SDC_PERIOD := constraints/colorsep_fast_period.sdc
FAST_SDC_CROSSINGS := constraints/colorsep_fast_crossings.sdc
FAST_SDC_FUNC := $(FAST_SDC_PERIOD) constraints/colorsep_fast_func.sdc eco/colorsep_func.sdc $(FAST_SDC_CROSSINGS)
FAST_SDC_SHIFT := $(FAST_SDC_PERIOD) constraints/colorsep_fast_shift.sdc $(FAST_SDC_CROSSINGS)

$(eval $(call digest,fast_sources,$(FAST_PATCHES) scripts/eco_design.py scripts/fast_design.py $(shell git ls-files $(ECO_COPIED)),period=$(FAST_PERIOD) sdc=$(FAST_SDC_FUNC)))

fast_sources: $(FAST_DESIGN)

$(FAST_DESIGN): $(STAMPS)/fast_sources.sum
	rm -rf $(FAST_SRC)
	mkdir -p $(FAST_SRC)
	cp -r $(ECO_COPIED) $(FAST_SRC)/
	for patch in $(FAST_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(FAST_SRC) < $$patch; done
	cd $(FAST_SRC) && python3 model/gen_cases.py --out tests/cases
	python3 scripts/eco_design.py $@ $(FAST_SRC) > $@.copy
	python3 scripts/fast_design.py $@.copy --period-ns $(FAST_PERIOD) --sdc $(FAST_SDC_FUNC) > $@.new
	rm $@.copy
	mv $@.new $@

.PHONY: fast_sources

# Crossing with its wire delays at their bounds
# cfg_cdc alone in both grades, the faster grade's copy from its patched sources. The delay
# runs also take a copy whose return-to-zero window is four edges, which must fail at the
# bounds, and the reset runs need the abandoned write made after a 60 ns pix_rst_n and never
# after 100 ns.
CROSSING_DIR := $(BUILD)/crossing

crossing_delays: $(FAST_DESIGN)
	bash tests/crossing/run.sh delays base . $(CROSSING_DIR)/delays_base
	bash tests/crossing/run.sh delays fast $(FAST_SRC) $(CROSSING_DIR)/delays_fast

crossing_reset_length: $(FAST_DESIGN)
	bash tests/crossing/run.sh reset_length base . $(CROSSING_DIR)/reset_base
	bash tests/crossing/run.sh reset_length fast $(FAST_SRC) $(CROSSING_DIR)/reset_fast

.PHONY: crossing_delays crossing_reset_length

# Synthesis of the grade
# Synthesis reads one constraint file, so the functional files are joined in their order.
FAST_SYNTH_DIR := $(FAST_DIR)/synth
FAST_NETLIST := $(FAST_SYNTH_DIR)/colorsep.v
FAST_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FAST_DESIGN)"))["files"]))')

$(eval $(call digest,fast_synth,$(RTL) $(FAST_PATCHES) tools/fast_synth.tcl $(FAST_SDC_FUNC) scripts/cell_counts.tcl,threads=$(THREADS)))

fast_synth: $(FAST_NETLIST)

$(FAST_NETLIST): $(STAMPS)/fast_synth.sum $(FAST_DESIGN)
	rm -rf $(FAST_SYNTH_DIR)
	mkdir -p $(FAST_SYNTH_DIR)
	cat $(FAST_SDC_FUNC) > $(FAST_SYNTH_DIR)/colorsep_func.sdc
	$(call synthesize_fast,$(FAST_SYNTH_DIR),$(FAST_SYNTH_DIR)/colorsep_func.sdc,$(FAST_RTL))
	tclsh scripts/cell_counts.tcl $@ $(SLOW_LIB) $(SRAM_LIB) | tee $(FAST_SYNTH_DIR)/cell_counts.txt

.PHONY: fast_synth

# Layout stages of the grade
FAST_LAYOUT_DIR := $(FAST_DIR)/layout
FAST_PLACED := $(FAST_LAYOUT_DIR)/4_place
FAST_ROUTED := $(FAST_LAYOUT_DIR)/8_final
FAST_FINAL := $(FAST_LAYOUT_DIR)/9_eco
FAST_ENV = BUILD_DIR=$(FAST_LAYOUT_DIR) LAYOUT_SETTINGS=$(FAST_SETTINGS) SDC_FILE="$(FAST_SDC_FUNC)" PIN_TABLE=$(FAST_PIN_TABLE)

# fast_stage STAGE,DATABASE,INPUT,MORE_FILES
define fast_stage
$(eval $(call digest,fast_$(1),flow/$(1).tcl flow/settings.tcl $(FAST_SETTINGS) $(3) $(4),threads=$(LAYOUT_THREADS)))

fast_$(1): $(FAST_LAYOUT_DIR)/$(2).odb

$(FAST_LAYOUT_DIR)/$(2).odb: $(STAMPS)/fast_$(1).sum | $(LAYOUT_SRAM_LIB)
	mkdir -p $(FAST_LAYOUT_DIR)
	$(FAST_ENV) NETLIST=$(FAST_NETLIST) IN_DB=$(3) OUT_DB=$$@ $$(call run_layout,flow/$(1).tcl,$(FAST_LAYOUT_DIR)/$(2).log)
endef

# The grade keeps the base's pins: a table of the base floorplan's pin shapes, which the
# grade's floorplan places shape for shape.
FAST_PIN_TABLE := $(FAST_DIR)/base_pins.txt

$(FAST_PIN_TABLE): $(LAYOUT_DIR)/1_floorplan.odb scripts/pin_table.tcl
	mkdir -p $(@D)
	IN_DB=$< PIN_TABLE=$@ $(call run_layout,scripts/pin_table.tcl,$(FAST_DIR)/base_pins.log)

$(eval $(call fast_stage,floorplan,1_floorplan,$(FAST_NETLIST),$(FAST_PIN_TABLE)))
$(eval $(call fast_stage,power_grid,2_power_grid,$(FAST_LAYOUT_DIR)/1_floorplan.odb))
$(eval $(call fast_stage,scan_swap,3_scan_swap,$(FAST_LAYOUT_DIR)/2_power_grid.odb))
$(eval $(call fast_stage,place,4_place,$(FAST_LAYOUT_DIR)/3_scan_swap.odb,flow/scan_chains.tcl flow/spares.tcl flow/spare_grid.tcl flow/clock_trace.tcl $(FAST_SDC_FUNC)))
$(eval $(call fast_stage,clock_tree,5_clock_tree,$(FAST_PLACED).odb,$(FAST_SDC_FUNC) flow/clock_trace.tcl))
$(eval $(call fast_stage,post_cts,6_post_cts,$(FAST_LAYOUT_DIR)/5_clock_tree.odb,$(FAST_SDC_FUNC) flow/sram_pins.tcl))
$(eval $(call fast_stage,route,7_route,$(FAST_LAYOUT_DIR)/6_post_cts.odb,$(FAST_SDC_FUNC) $(LAYOUT_SRAM_LEF) flow/sram_pins.tcl))
$(eval $(call fast_stage,final,8_final,$(FAST_LAYOUT_DIR)/7_route.odb,$(FAST_SDC_FUNC)))
$(eval $(call fast_stage,eco,9_eco,$(FAST_ROUTED).odb,$(FAST_SDC_FUNC) flow/sram_pins.tcl flow/via_resistance.tcl flow/eco_steps.tcl flow/held_wires.tcl flow/clock_pads.tcl))

# The placement and ECO stages write their DEF and parasitics beside their database.
$(FAST_PLACED).def: $(FAST_PLACED).odb
	test -s $@

$(FAST_FINAL).def $(FAST_FINAL).slow.spef $(FAST_FINAL).fast.spef $(FAST_FINAL).spef: $(FAST_FINAL).odb
	test -s $@

$(FAST_LAYOUT_DIR)/%.v: $(FAST_LAYOUT_DIR)/%.odb
	$(FAST_ENV) IN_DB=$< VERILOG_FILE=$@ $(call run_layout,scripts/write_views.tcl,$(FAST_LAYOUT_DIR)/$*.views.log)

$(eval $(call digest,fast_gds,scripts/stream_gds.py $(FAST_FINAL).def $(LAYOUT_SRAM_LEF),python=$(PYTHON_EXE)))

fast_gds: $(FAST_FINAL).gds

$(FAST_FINAL).gds: $(STAMPS)/fast_gds.sum
	$(PYTHON_EXE) scripts/stream_gds.py --def $(FAST_FINAL).def --lef $(TECH_LEF) --lef $(CELL_LEF) \
	    --lef $(LAYOUT_SRAM_LEF) --gds $(CELL_GDS) --gds $(SRAM_GDS) --out $@ 2>&1 | tee $(FAST_FINAL).gds.log

fast_layout: fast_gds

.PHONY: fast_floorplan fast_power_grid fast_scan_swap fast_place fast_clock_tree fast_post_cts \
    fast_route fast_final fast_eco fast_gds fast_layout

# Equivalence of the grade's synthesis and final netlist with its RTL
FAST_SYNTH_PROOF_NETLIST := $(FAST_NETLIST)
FAST_FINAL_PROOF_NETLIST := $(FAST_FINAL).v

fast_equivalence_synth: $(FAST_SYNTH_PROOF_NETLIST) $(FAST_DESIGN)
	$(call prove_equal,$(FAST_SYNTH_PROOF_NETLIST),$(FAST_SYNTH_DIR)/stages,$(FAST_DIR)/equivalence_synth,$(FAST_RTL))

fast_equivalence: $(FAST_FINAL).v $(FAST_NETLIST)
	$(call prove_equal,$(FAST_FINAL).v,$(FAST_SYNTH_DIR)/stages,$(FAST_DIR)/equivalence,$(FAST_RTL))

fast_equivalence_final_synth: $(FAST_FINAL_PROOF_NETLIST) $(FAST_NETLIST)
	$(call prove_netlists_equal,$(FAST_NETLIST),$(FAST_FINAL_PROOF_NETLIST),$(FAST_DIR)/equivalence_final_synth)

.PHONY: fast_equivalence_synth fast_equivalence fast_equivalence_final_synth

# Project checks on the grade
# The base's scripts, on the grade's database, netlist and RTL, with its settings and
# constraints. The grade keeps the base's grid and its feed points.
FAST_SCAN_DIR := $(FAST_DIR)/scan
FAST_XPROP_DIR := $(FAST_DIR)/xprop
FAST_SOURCES_TOML := signoff/colorsep.sources.toml

fast_power_sources: $(FAST_FINAL).def
	python3 scripts/power_sources.py --def $< --out $(FAST_DIR)/colorsep_fast.sources.toml
	cmp $(FAST_DIR)/colorsep_fast.sources.toml $(FAST_SOURCES_TOML)

fast_clock_report: $(FAST_LAYOUT_DIR)/6_post_cts.odb | $(LAYOUT_SRAM_LIB)
	$(FAST_ENV) IN_DB=$< $(call run_layout,scripts/clock_report.tcl,$(FAST_LAYOUT_DIR)/6_post_cts.clock_report.log)

fast_clock_report_routed: $(FAST_FINAL).odb | $(LAYOUT_SRAM_LIB)
	test $(FAST_SIGNOFF_RUN)/layout/final.odb -nt $(FAST_FINAL).def || { echo "$(FAST_SIGNOFF_RUN) is older than $(FAST_FINAL).def, run the sign-off first" >&2; exit 1; }
	status=0; \
	$(FAST_ENV) IN_DB=$< PARASITICS_DIR=$(FAST_SIGNOFF_RUN)/parasitics \
	    $(call run_layout,scripts/clock_report.tcl,$(FAST_FINAL).clock_report.log) || status=1; \
	$(FAST_ENV) SDC_FILE="$(FAST_SDC_SHIFT)" IN_DB=$< PARASITICS_DIR=$(FAST_SIGNOFF_RUN)/parasitics \
	    $(call run_layout,scripts/clock_report.tcl,$(FAST_FINAL).clock_report_shift.log) || status=1; \
	exit $$status

fast_scan_shift: $(FAST_FINAL).v
	SCAN_JOBS=$(THREADS) tclsh scripts/scan_shift.tcl $(FAST_FINAL).v $(FAST_SCAN_DIR)

fast_xprop: $(FAST_FINAL).v $(FAST_DESIGN)
	mkdir -p $(FAST_XPROP_DIR)
	$(call simulate_four_state,xprop_tb,$(CELL_MODELS) $(SRAM_MODEL) $(FAST_RTL) tests/xprop/xprop_tb.sv,$(FAST_XPROP_DIR)/rtl.log)
	grep -x 'XPROP PASS' $(FAST_XPROP_DIR)/rtl.log
	$(call simulate_four_state,xprop_tb,$(CELL_MODELS) $(SRAM_MODEL) $(FAST_FINAL).v tests/xprop/xprop_tb.sv,$(FAST_XPROP_DIR)/netlist.log)
	grep -x 'XPROP PASS' $(FAST_XPROP_DIR)/netlist.log

fast_reset_domains: $(FAST_FINAL).v
	tclsh scripts/reset_domains.tcl $(FAST_FINAL).v $(SLOW_LIB)

fast_floorplan_check: $(FAST_FINAL).odb
	$(FAST_ENV) IN_DB=$(FAST_FINAL).odb $(call run_layout,$(FLOORPLAN_CHECK),$(FAST_FINAL).floorplan_check.log)

# The same on the placed design
fast_floorplan_check_placed: $(FAST_PLACED).odb
	$(FAST_ENV) IN_DB=$(FAST_PLACED).odb $(call run_layout,$(FLOORPLAN_CHECK),$(FAST_PLACED).floorplan_check.log)

# Spare map of the grade: every site of the core outside the macros within the ECO stage's
# reach (Manhattan) of a spare gate, and the spares' share of the cell area
FAST_SPARE_DEF := $(FAST_FINAL).def
FAST_SPARE_MAP := $(FAST_DIR)/spares.txt
FAST_SPARE_REACH := 150
FAST_SPARE_SHARE := 4.0

fast_spare_map_placed: $(FAST_PLACED).def | $(LAYOUT_SRAM_LEF)
	python3 scripts/spare_map.py --def $(FAST_PLACED).def --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(LAYOUT_SRAM_LEF) \
	    --metric manhattan --reach $(FAST_SPARE_REACH) --require-reach --max-share $(FAST_SPARE_SHARE) \
	    --out $(FAST_DIR)/spares_placed.txt

fast_spare_map: $(FAST_SPARE_DEF) | $(LAYOUT_SRAM_LEF)
	mkdir -p $(dir $(FAST_SPARE_MAP))
	python3 scripts/spare_map.py --def $(FAST_SPARE_DEF) --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(LAYOUT_SRAM_LEF) \
	    --metric manhattan --reach $(FAST_SPARE_REACH) --require-reach --max-share $(FAST_SPARE_SHARE) \
	    --out $(FAST_SPARE_MAP)

# Path classes of a stage: the worst setup paths grouped by where they start and end
fast_path_classes_placed: $(FAST_PLACED).odb
	$(FAST_ENV) IN_DB=$< $(call run_layout,scripts/path_classes.tcl,$(FAST_PLACED).path_classes.log)

fast_path_classes_post_cts: $(FAST_LAYOUT_DIR)/6_post_cts.odb
	$(FAST_ENV) IN_DB=$< PROPAGATED=1 $(call run_layout,scripts/path_classes.tcl,$(FAST_LAYOUT_DIR)/6_post_cts.path_classes.log)

FAST_SIGNOFF_CONFIG := signoff/colorsep_fast.toml
FAST_SIGNOFF_RUN := $(BUILD)/signoff/colorsep-fast

fast_sign_off: fast_sources fast_synth fast_gds
	signoff run $(FAST_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)

fast_signoff_figures:
	$(call signoff_figures,$(FAST_DIR),$(FAST_SIGNOFF_RUN),$(FAST_SDC_FUNC),$(FAST_SDC_SHIFT))

.PHONY: fast_power_sources fast_clock_report fast_clock_report_routed fast_scan_shift fast_xprop \
    fast_reset_domains fast_floorplan_check fast_floorplan_check_placed fast_spare_map fast_spare_map_placed \
    fast_path_classes_placed fast_path_classes_post_cts fast_sign_off fast_signoff_figures

# The grade's RTL against the metal-only revision's: every output port on every clock edge of
# the bench's runs at the grade's period, and the crossing's held-value assertion in a unit
# testbench of cfg_cdc and in the logs of those runs. Each has a self-test that a copy one
# cycle off fails.
FAST_COMPARE_DIR := $(FAST_DIR)/compare

fast_compare: $(FAST_DESIGN) $(METAL_DESIGN)
	bash fast/compare.sh $(METAL_SRC) $(FAST_SRC) $(FAST_COMPARE_DIR)

fast_compare_selftest: $(FAST_DESIGN)
	bash fast/compare_selftest.sh $(FAST_SRC) $(FAST_DIR)/compare_selftest

# The same with random traffic, resets and bus accesses that meet accepted pixels, which the
# bench's runs never make meet
fast_compare_random: $(FAST_DESIGN) $(METAL_DESIGN)
	bash fast/compare_random.sh $(METAL_SRC) $(FAST_SRC) $(FAST_DIR)/compare_random

fast_compare_random_selftest: $(FAST_DESIGN)
	bash fast/compare_random_selftest.sh $(FAST_SRC) $(FAST_DIR)/compare_random_selftest

fast_crossing: fast_compare
	bash fast/crossing_check.sh $(FAST_SRC) $(FAST_DIR)/crossing $(FAST_COMPARE_DIR)

# Never-written table words
# Release 1.4's scoreboard and the fixed one on the metal-only revision at the grade's period,
# from the start states of a gate-level run, then the fixed one on three design copies that it
# must fail.
UNWRITTEN_DIR := $(BUILD)/unwritten
UNWRITTEN_STARTS := ones,random1,random2,random3
UNWRITTEN_COPIES := release_1_4_scoreboard locked_write_lands caught_write_altered reset_write_altered

unwritten_copies: $(METAL_DESIGN)
	rm -rf $(UNWRITTEN_DIR)
	mkdir -p $(UNWRITTEN_DIR)
	for copy in $(UNWRITTEN_COPIES); do \
	    cp -r $(METAL_SRC) $(UNWRITTEN_DIR)/$$copy && \
	    patch -p1 -s --no-backup-if-mismatch -d $(UNWRITTEN_DIR)/$$copy < tests/unwritten/$$copy.patch || exit 2; \
	done

bench_unwritten: unwritten_copies
	bash tests/unwritten/run.sh $(UNWRITTEN_DIR)/release_1_4_scoreboard $(UNWRITTEN_DIR)/release_1_4_run fail \
	    $(FAST_PERIOD) $(UNWRITTEN_STARTS) "+test=lock +seed=2"
	bash tests/unwritten/run.sh $(METAL_SRC) $(UNWRITTEN_DIR)/fixed_run pass $(FAST_PERIOD) $(UNWRITTEN_STARTS) \
	    "+test=lock +seed=2"
	bash tests/unwritten/run.sh $(UNWRITTEN_DIR)/locked_write_lands $(UNWRITTEN_DIR)/locked_write_lands_run fail \
	    11.764 zero @design
	bash tests/unwritten/run.sh $(UNWRITTEN_DIR)/caught_write_altered $(UNWRITTEN_DIR)/caught_write_altered_run fail \
	    11.764 zero @design
	bash tests/unwritten/run.sh $(UNWRITTEN_DIR)/reset_write_altered $(UNWRITTEN_DIR)/reset_write_altered_run fail \
	    11.764 zero @design

# The run script must fail when release 1.4's scoreboard is expected to pass.
bench_unwritten_selftest: unwritten_copies
	status=0; bash tests/unwritten/run.sh $(UNWRITTEN_DIR)/release_1_4_scoreboard $(UNWRITTEN_DIR)/selftest_run \
	    pass $(FAST_PERIOD) ones "+test=lock +seed=2" || status=$$?; test $$status -eq 1

.PHONY: unwritten_copies bench_unwritten bench_unwritten_selftest

# The grade's pins, die and core against the base's
fast_pins: $(FINAL).def $(FAST_FINAL).def
	python3 scripts/compare_pins.py --reference $(FINAL).def --design $(FAST_FINAL).def

fast_pins_selftest: $(FINAL).def $(FAST_FINAL).def
	bash fast/compare_pins_selftest.sh $(FINAL).def $(FAST_FINAL).def $(FAST_DIR)/pins_selftest

.PHONY: fast_compare fast_compare_selftest fast_compare_random fast_compare_random_selftest fast_crossing fast_pins \
    fast_pins_selftest

# Surviving control mutant of the grade
# Sign-off's mutant that holds 'state == IDLE' at 1 in config_regs' waiting term survives the
# bench. It acts only while a table access is under way and cfg_req is high, and the crossing
# raises cfg_req for the first cycle of a request alone. config_regs by itself, with cfg_req
# free, does reach it, so both proofs keep the crossing, the pixel input and their reset, and
# leave free what the other modules drive. fast/config_mutant.patch draws the mutant on a copy
# of the grade's RTL. Each self-test draws a mutant that a register read reaches
# (fast/config_mutant_reachable.patch), and its proof must find the difference.
FAST_MUTANT_DIR := $(FAST_DIR)/config_mutant
FAST_MUTANT_CUT := axis_locator weight_gen bank_addr_gen table_bank vertex_xbar accum_tree ink_limiter \
    pixel_output ahb_slave

# fast_mutant_sources NAME,PATCH
define fast_mutant_sources
$(eval $(call digest,fast_mutant_$(1),$(2) $(STAMPS)/fast_sources.sum,))

$(FAST_MUTANT_DIR)/$(1)/src/rtl/config_regs.sv: $(STAMPS)/fast_mutant_$(1).sum $(FAST_DESIGN)
	rm -rf $(FAST_MUTANT_DIR)/$(1)/src
	mkdir -p $(FAST_MUTANT_DIR)/$(1)/src
	cp -r $(FAST_SRC)/rtl $(FAST_MUTANT_DIR)/$(1)/src/
	patch -p1 --no-backup-if-mismatch -s -d $(FAST_MUTANT_DIR)/$(1)/src < $(2)
	! cmp -s $(FAST_SRC)/rtl/config_regs.sv $$@
endef

$(eval $(call fast_mutant_sources,survivor,fast/config_mutant.patch))
$(eval $(call fast_mutant_sources,reachable,fast/config_mutant_reachable.patch))

fast_mutant_rtl = $(patsubst $(FAST_SRC)/%,$(FAST_MUTANT_DIR)/$(1)/src/%,$(FAST_RTL))

# From reset in the equivalence checker, with the other modules cut out at their pins

fast_config_mutant_equivalence: $(FAST_MUTANT_DIR)/survivor/src/rtl/config_regs.sv
	$(call prove_from_reset,$(FAST_RTL),$(call fast_mutant_rtl,survivor),$(FAST_MUTANT_DIR)/equivalence,$(FAST_MUTANT_CUT),equivalent)

fast_config_mutant_equivalence_selftest: $(FAST_MUTANT_DIR)/reachable/src/rtl/config_regs.sv
	$(call prove_from_reset,$(FAST_RTL),$(call fast_mutant_rtl,reachable),$(FAST_MUTANT_DIR)/equivalence_selftest,$(FAST_MUTANT_CUT),different)

# config_regs by itself, with the crossing and the pixel input cut out as well, so cfg_req is
# free: the checker must find the survivor there.
fast_config_mutant_alone: $(FAST_MUTANT_DIR)/survivor/src/rtl/config_regs.sv
	$(call prove_from_reset,$(FAST_RTL),$(call fast_mutant_rtl,survivor),$(FAST_MUTANT_DIR)/alone,$(FAST_MUTANT_CUT) pixel_input cfg_cdc,different)

# A miter of the path with the grade's config_regs and the mutant's (fast/config_mutant_miter.sv),
# proved with sby from a common reset. The copies lose the crossing's and the pixel input's
# assertions, which sby's reader does not take, and the mutant's module is renamed so that both
# elaborate together.
FAST_MITER_FILES := clock_gate.sv sync_2ff.sv pixel_input.sv cfg_cdc.sv config_regs.sv

# fast_miter NAME,VERDICT
define fast_miter
rm -rf $(FAST_MUTANT_DIR)/miter_$(1)
mkdir -p $(FAST_MUTANT_DIR)/miter_$(1)
cp $(addprefix $(FAST_SRC)/rtl/,$(FAST_MITER_FILES)) fast/config_mutant_miter.sv fast/config_mutant.sby $(FAST_MUTANT_DIR)/miter_$(1)/
perl -0pi -e 's/^ *assert property \(.*?\);\n//msg' $(FAST_MUTANT_DIR)/miter_$(1)/pixel_input.sv $(FAST_MUTANT_DIR)/miter_$(1)/cfg_cdc.sv
! grep -n 'assert property' $(FAST_MUTANT_DIR)/miter_$(1)/*.sv
sed 's/^module config_regs (/module config_regs_mutant (/' $(FAST_MUTANT_DIR)/$(1)/src/rtl/config_regs.sv > $(FAST_MUTANT_DIR)/miter_$(1)/config_regs_mutant.sv
grep -q '^module config_regs_mutant (' $(FAST_MUTANT_DIR)/miter_$(1)/config_regs_mutant.sv
cd $(FAST_MUTANT_DIR)/miter_$(1) && { status=0; sby -f config_mutant.sby > sby.log 2>&1 || status=$$?; tail -4 sby.log; \
    grep -q '$(2)' sby.log || { echo "expected $(2), sby ended with exit $$status" >&2; exit 1; }; }
endef

fast_config_mutant_proof: $(FAST_MUTANT_DIR)/survivor/src/rtl/config_regs.sv
	$(call fast_miter,survivor,DONE (PASS, rc=0))

fast_config_mutant_proof_selftest: $(FAST_MUTANT_DIR)/reachable/src/rtl/config_regs.sv
	$(call fast_miter,reachable,DONE (FAIL, rc=2))

.PHONY: fast_config_mutant_equivalence fast_config_mutant_equivalence_selftest fast_config_mutant_alone \
    fast_config_mutant_proof fast_config_mutant_proof_selftest

# Hand-off views of the grade
FAST_HANDOFF_DIR := $(FAST_DIR)/handoff
FAST_HANDOFF_VIEWS := $(call handoff_views,$(FAST_HANDOFF_DIR))

fast_handoff: $(FAST_HANDOFF_VIEWS)

$(eval $(call handoff_rules,$(FAST_HANDOFF_DIR),$(FAST_FINAL),$(FAST_SDC_FUNC),$(FAST_SIGNOFF_RUN),$(FAST_SDC_SHIFT)))

fast_handoff_sdc_check: $(FAST_HANDOFF_DIR)/colorsep_func.sdc $(FAST_HANDOFF_DIR)/colorsep_shift.sdc
	$(call handoff_sdc_check,$(FAST_DIR),$(FAST_HANDOFF_DIR),$(FAST_SIGNOFF_RUN),$(FAST_SDC_FUNC),$(FAST_SDC_SHIFT))

.PHONY: fast_handoff fast_handoff_sdc_check

# Power recovery stepping
# The metal-only revision's function at 85 MHz with the 16 macro clock pins gated, in the base's
# slot, built from its RTL through every stage as a new part. Its sources are the metal-only
# revision's with lp/rtl.patch applied, and its layout runs the base's stages with
# flow/lp_settings.tcl read after the base's settings, into build/lp/layout.
LP_DIR := $(BUILD)/lp
LP_SRC := $(LP_DIR)/src
LP_DESIGN := $(LP_SRC)/design.json
LP_SETTINGS := flow/lp_settings.tcl
# LP_RTL_PATCH may name another patch, to try a change in a build folder of its own.
LP_RTL_PATCH := $(wildcard lp/rtl.patch)
LP_PATCHES := $(METAL_PATCHES) $(LP_RTL_PATCH)

# Constraints of the stepping: the metal-only revision's, at the base's period
LP_SDC_FUNC := $(ECO_SDC_FUNC)
LP_SDC_SHIFT := $(SDC_SHIFT)

$(eval $(call digest,lp_sources,$(LP_PATCHES) scripts/eco_design.py $(shell git ls-files $(ECO_COPIED)),))

lp_sources: $(LP_DESIGN)

$(LP_DESIGN): $(STAMPS)/lp_sources.sum
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r $(ECO_COPIED) $(LP_SRC)/
	for patch in $(LP_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(LP_SRC) < $$patch; done
	cd $(LP_SRC) && python3 model/gen_cases.py --out tests/cases
	python3 scripts/eco_design.py $@ $(LP_SRC) > $@.new
	mv $@.new $@

.PHONY: lp_sources

# Synthesis of the stepping
# Synthesis reads one constraint file, so the functional files are joined in their order.
LP_SYNTH_DIR := $(LP_DIR)/synth
LP_NETLIST := $(LP_SYNTH_DIR)/colorsep.v
LP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LP_DESIGN)"))["files"]))')

$(eval $(call digest,lp_synth,$(RTL) $(LP_PATCHES) tools/synth.tcl $(LP_SDC_FUNC) scripts/cell_counts.tcl,threads=$(THREADS)))

lp_synth: $(LP_NETLIST)

$(LP_NETLIST): $(STAMPS)/lp_synth.sum $(LP_DESIGN)
	rm -rf $(LP_SYNTH_DIR)
	mkdir -p $(LP_SYNTH_DIR)
	cat $(LP_SDC_FUNC) > $(LP_SYNTH_DIR)/colorsep_func.sdc
	$(call synthesize,$(LP_SYNTH_DIR),$(LP_SYNTH_DIR)/colorsep_func.sdc,$(LP_RTL))
	tclsh scripts/cell_counts.tcl $@ $(SLOW_LIB) $(SRAM_LIB) | tee $(LP_SYNTH_DIR)/cell_counts.txt

.PHONY: lp_synth

# Layout stages of the stepping
# The stepping keeps the base's pins from the same table of the base floorplan's pin shapes
# as the grade. Between the tree and its repair, the tree's last round of delay pads is
# judged on global routes (flow/clock_balance.tcl).
LP_LAYOUT_DIR := $(LP_DIR)/layout
LP_PLACED := $(LP_LAYOUT_DIR)/4_place
LP_ROUTED := $(LP_LAYOUT_DIR)/8_final
LP_FINAL := $(LP_LAYOUT_DIR)/9_eco
LP_PIN_TABLE := $(FAST_PIN_TABLE)
LP_ENV = BUILD_DIR=$(LP_LAYOUT_DIR) LAYOUT_SETTINGS=$(LP_SETTINGS) SDC_FILE="$(LP_SDC_FUNC)" PIN_TABLE=$(LP_PIN_TABLE)

# lp_stage STAGE,DATABASE,INPUT,MORE_FILES
define lp_stage
$(eval $(call digest,lp_$(1),flow/$(1).tcl flow/settings.tcl $(LP_SETTINGS) $(3) $(4),threads=$(LAYOUT_THREADS)))

lp_$(1): $(LP_LAYOUT_DIR)/$(2).odb

$(LP_LAYOUT_DIR)/$(2).odb: $(STAMPS)/lp_$(1).sum | $(LAYOUT_SRAM_LIB)
	mkdir -p $(LP_LAYOUT_DIR)
	$(LP_ENV) NETLIST=$(LP_NETLIST) IN_DB=$(3) OUT_DB=$$@ $$(call run_layout,flow/$(1).tcl,$(LP_LAYOUT_DIR)/$(2).log)
endef

$(eval $(call lp_stage,floorplan,1_floorplan,$(LP_NETLIST),$(LP_PIN_TABLE)))
$(eval $(call lp_stage,power_grid,2_power_grid,$(LP_LAYOUT_DIR)/1_floorplan.odb))
$(eval $(call lp_stage,scan_swap,3_scan_swap,$(LP_LAYOUT_DIR)/2_power_grid.odb))
$(eval $(call lp_stage,place,4_place,$(LP_LAYOUT_DIR)/3_scan_swap.odb,flow/scan_chains.tcl flow/spares.tcl flow/spare_grid.tcl flow/clock_trace.tcl $(LP_SDC_FUNC)))
$(eval $(call lp_stage,clock_tree,5_clock_tree,$(LP_PLACED).odb,$(LP_SDC_FUNC) flow/clock_trace.tcl))
$(eval $(call lp_stage,clock_balance,5_clock_balance,$(LP_LAYOUT_DIR)/5_clock_tree.odb,$(LP_SDC_FUNC) flow/clock_pads.tcl))
$(eval $(call lp_stage,post_cts,6_post_cts,$(LP_LAYOUT_DIR)/5_clock_balance.odb,$(LP_SDC_FUNC) flow/sram_pins.tcl))
$(eval $(call lp_stage,route,7_route,$(LP_LAYOUT_DIR)/6_post_cts.odb,$(LP_SDC_FUNC) $(LAYOUT_SRAM_LEF) flow/sram_pins.tcl))
$(eval $(call lp_stage,final,8_final,$(LP_LAYOUT_DIR)/7_route.odb,$(LP_SDC_FUNC)))
$(eval $(call lp_stage,eco,9_eco,$(LP_ROUTED).odb,$(LP_SDC_FUNC) flow/sram_pins.tcl flow/via_resistance.tcl flow/eco_steps.tcl flow/held_wires.tcl flow/clock_pads.tcl))

# The placement and ECO stages write their DEF and parasitics beside their database.
$(LP_PLACED).def: $(LP_PLACED).odb
	test -s $@

$(LP_FINAL).def $(LP_FINAL).slow.spef $(LP_FINAL).fast.spef $(LP_FINAL).spef: $(LP_FINAL).odb
	test -s $@

$(LP_LAYOUT_DIR)/%.v: $(LP_LAYOUT_DIR)/%.odb
	$(LP_ENV) IN_DB=$< VERILOG_FILE=$@ $(call run_layout,scripts/write_views.tcl,$(LP_LAYOUT_DIR)/$*.views.log)

$(eval $(call digest,lp_gds,scripts/stream_gds.py $(LP_FINAL).def $(LAYOUT_SRAM_LEF),python=$(PYTHON_EXE)))

lp_gds: $(LP_FINAL).gds

$(LP_FINAL).gds: $(STAMPS)/lp_gds.sum
	$(PYTHON_EXE) scripts/stream_gds.py --def $(LP_FINAL).def --lef $(TECH_LEF) --lef $(CELL_LEF) \
	    --lef $(LAYOUT_SRAM_LEF) --gds $(CELL_GDS) --gds $(SRAM_GDS) --out $@ 2>&1 | tee $(LP_FINAL).gds.log

lp_layout: lp_gds

.PHONY: lp_floorplan lp_power_grid lp_scan_swap lp_place lp_clock_tree lp_clock_balance lp_post_cts \
    lp_route lp_final lp_eco lp_gds lp_layout

# Equivalence of the stepping's synthesis and final netlist with its RTL
LP_SYNTH_PROOF_NETLIST := $(LP_NETLIST)
LP_FINAL_PROOF_NETLIST := $(LP_FINAL).v

lp_equivalence_synth: $(LP_SYNTH_PROOF_NETLIST) $(LP_DESIGN)
	$(call prove_equal,$(LP_SYNTH_PROOF_NETLIST),$(LP_SYNTH_DIR)/stages,$(LP_DIR)/equivalence_synth,$(LP_RTL))

lp_equivalence: $(LP_FINAL).v $(LP_NETLIST)
	$(call prove_equal,$(LP_FINAL).v,$(LP_SYNTH_DIR)/stages,$(LP_DIR)/equivalence,$(LP_RTL))

lp_equivalence_final_synth: $(LP_FINAL_PROOF_NETLIST) $(LP_NETLIST)
	$(call prove_netlists_equal,$(LP_NETLIST),$(LP_FINAL_PROOF_NETLIST),$(LP_DIR)/equivalence_final_synth)

.PHONY: lp_equivalence_synth lp_equivalence lp_equivalence_final_synth

# Project checks on the stepping
# The base's scripts, on the stepping's database, netlist and RTL, with its settings and
# constraints. The stepping keeps the base's grid and its feed points.
LP_SCAN_DIR := $(LP_DIR)/scan
LP_XPROP_DIR := $(LP_DIR)/xprop

lp_power_sources: $(LP_FINAL).def
	python3 scripts/power_sources.py --def $< --out $(LP_DIR)/colorsep_lp.sources.toml
	cmp $(LP_DIR)/colorsep_lp.sources.toml signoff/colorsep.sources.toml

lp_clock_report: $(LP_LAYOUT_DIR)/6_post_cts.odb | $(LAYOUT_SRAM_LIB)
	$(LP_ENV) IN_DB=$< $(call run_layout,scripts/clock_report.tcl,$(LP_LAYOUT_DIR)/6_post_cts.clock_report.log)

lp_clock_report_routed: $(LP_FINAL).odb | $(LAYOUT_SRAM_LIB)
	test $(LP_SIGNOFF_RUN)/layout/final.odb -nt $(LP_FINAL).def || { echo "$(LP_SIGNOFF_RUN) is older than $(LP_FINAL).def, run the sign-off first" >&2; exit 1; }
	status=0; \
	$(LP_ENV) IN_DB=$< PARASITICS_DIR=$(LP_SIGNOFF_RUN)/parasitics \
	    $(call run_layout,scripts/clock_report.tcl,$(LP_FINAL).clock_report.log) || status=1; \
	$(LP_ENV) SDC_FILE="$(LP_SDC_SHIFT)" IN_DB=$< PARASITICS_DIR=$(LP_SIGNOFF_RUN)/parasitics \
	    $(call run_layout,scripts/clock_report.tcl,$(LP_FINAL).clock_report_shift.log) || status=1; \
	exit $$status

lp_scan_shift: $(LP_FINAL).v
	SCAN_JOBS=$(THREADS) tclsh scripts/scan_shift.tcl $(LP_FINAL).v $(LP_SCAN_DIR)

lp_xprop: $(LP_FINAL).v $(LP_DESIGN)
	mkdir -p $(LP_XPROP_DIR)
	$(call simulate_four_state,xprop_tb,$(CELL_MODELS) $(SRAM_MODEL) $(LP_RTL) tests/xprop/xprop_tb.sv,$(LP_XPROP_DIR)/rtl.log)
	grep -x 'XPROP PASS' $(LP_XPROP_DIR)/rtl.log
	$(call simulate_four_state,xprop_tb,$(CELL_MODELS) $(SRAM_MODEL) $(LP_FINAL).v tests/xprop/xprop_tb.sv,$(LP_XPROP_DIR)/netlist.log)
	grep -x 'XPROP PASS' $(LP_XPROP_DIR)/netlist.log

lp_reset_domains: $(LP_FINAL).v
	tclsh scripts/reset_domains.tcl $(LP_FINAL).v $(SLOW_LIB)

lp_floorplan_check: $(LP_FINAL).odb
	$(LP_ENV) IN_DB=$(LP_FINAL).odb $(call run_layout,$(FLOORPLAN_CHECK),$(LP_FINAL).floorplan_check.log)

# The same on the placed design
lp_floorplan_check_placed: $(LP_PLACED).odb
	$(LP_ENV) IN_DB=$(LP_PLACED).odb $(call run_layout,$(FLOORPLAN_CHECK),$(LP_PLACED).floorplan_check.log)

# Spare map of the stepping, held to the grade's reach and share
# The share is the final layout's. At placement the grade's grid takes 4.12% of the stepping's
# cells, before the tree and repair add theirs, so the placed form fails on the share and stays
# out of CI.
LP_SPARE_DEF := $(LP_FINAL).def
LP_SPARE_MAP := $(LP_DIR)/spares.txt

lp_spare_map_placed: $(LP_PLACED).def | $(LAYOUT_SRAM_LEF)
	python3 scripts/spare_map.py --def $(LP_PLACED).def --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(LAYOUT_SRAM_LEF) \
	    --metric manhattan --reach $(FAST_SPARE_REACH) --require-reach --max-share $(FAST_SPARE_SHARE) \
	    --out $(LP_DIR)/spares_placed.txt

lp_spare_map: $(LP_SPARE_DEF) | $(LAYOUT_SRAM_LEF)
	mkdir -p $(dir $(LP_SPARE_MAP))
	python3 scripts/spare_map.py --def $(LP_SPARE_DEF) --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(LAYOUT_SRAM_LEF) \
	    --metric manhattan --reach $(FAST_SPARE_REACH) --require-reach --max-share $(FAST_SPARE_SHARE) \
	    --out $(LP_SPARE_MAP)

# Path classes of a stage: the worst setup paths grouped by where they start and end
lp_path_classes_placed: $(LP_PLACED).odb
	$(LP_ENV) IN_DB=$< $(call run_layout,scripts/path_classes.tcl,$(LP_PLACED).path_classes.log)

lp_path_classes_post_cts: $(LP_LAYOUT_DIR)/6_post_cts.odb
	$(LP_ENV) IN_DB=$< PROPAGATED=1 $(call run_layout,scripts/path_classes.tcl,$(LP_LAYOUT_DIR)/6_post_cts.path_classes.log)

LP_SIGNOFF_CONFIG := signoff/colorsep_lp.toml
LP_SIGNOFF_RUN := $(BUILD)/signoff/colorsep-lp

lp_sign_off: lp_sources lp_synth lp_gds
	signoff run $(LP_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)

lp_signoff_figures:
	$(call signoff_figures,$(LP_DIR),$(LP_SIGNOFF_RUN),$(LP_SDC_FUNC),$(LP_SDC_SHIFT))

.PHONY: lp_power_sources lp_clock_report lp_clock_report_routed lp_scan_shift lp_xprop \
    lp_reset_domains lp_floorplan_check lp_floorplan_check_placed lp_spare_map lp_spare_map_placed \
    lp_path_classes_placed lp_path_classes_post_cts lp_sign_off lp_signoff_figures

# The stepping's pins, die and core against the base's
lp_pins: $(FINAL).def $(LP_FINAL).def
	python3 scripts/compare_pins.py --reference $(FINAL).def --design $(LP_FINAL).def

.PHONY: lp_pins

# The stepping's RTL against the metal-only revision's: every output port at every clock edge
# of the bench's runs and of random runs with resets and bus accesses that meet accepted
# pixels, at the base's period. Each self-test runs a copy whose bank enable is a cycle late.
LP_PERIOD_NS := 11.764

lp_compare: $(LP_DESIGN) $(METAL_DESIGN)
	bash fast/compare.sh $(METAL_SRC) $(LP_SRC) $(LP_DIR)/compare $(LP_PERIOD_NS)

lp_compare_selftest: $(LP_DESIGN)
	bash lp/compare_selftest.sh bench $(LP_SRC) $(LP_DIR)/compare_selftest

lp_compare_random: $(LP_DESIGN) $(METAL_DESIGN)
	bash fast/compare_random.sh $(METAL_SRC) $(LP_SRC) $(LP_DIR)/compare_random $(LP_PERIOD_NS)

lp_compare_random_selftest: $(LP_DESIGN)
	bash lp/compare_selftest.sh random $(LP_SRC) $(LP_DIR)/compare_random_selftest

# The macro clock assertion of the banks over every bench run from zero, all-ones and random
# start values, and its self-test on copies with an enable held high and with port 1's gates
# on port 1's select alone
lp_gate_assertion: $(LP_DESIGN)
	bash lp/gate_assertion.sh check $(LP_SRC) $(LP_DIR)/gate_assertion

lp_gate_assertion_selftest: $(LP_DESIGN)
	bash lp/gate_assertion.sh selftest $(LP_SRC) $(LP_DIR)/gate_assertion_selftest

# The stepping's bench in four-state simulation, every run from unknown start values
# The simulator reports a failed assertion and runs on, so its log is searched as well.
LP_FOUR_STATE_DIR := $(LP_DIR)/bench_four_state
LP_BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("$(LP_DESIGN)"))["bench"]["plusargs"]))')

lp_bench_four_state: $(LP_DESIGN)
	rm -rf $(LP_FOUR_STATE_DIR)
	mkdir -p $(LP_FOUR_STATE_DIR)
	@failed=0; for run in $(LP_BENCH_RUNS); do \
	    log=$(abspath $(LP_FOUR_STATE_DIR))/$$(echo $$run | tr -d '+').log; \
	    (cd $(LP_SRC) && $(call simulate_bench,$$(echo $$run | tr ',' ' '),$$log)) || true; \
	    if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|ssertion failed' $$log; then \
	        echo "$$run passed"; else echo "$$run FAILED, see $$log"; failed=$$((failed + 1)); fi; \
	done; test $$failed -eq 0

.PHONY: lp_compare lp_compare_selftest lp_compare_random lp_compare_random_selftest lp_gate_assertion \
    lp_gate_assertion_selftest lp_bench_four_state

# Hand-off views of the stepping
LP_HANDOFF_DIR := $(LP_DIR)/handoff
LP_HANDOFF_VIEWS := $(call handoff_views,$(LP_HANDOFF_DIR))

lp_handoff: $(LP_HANDOFF_VIEWS)

$(eval $(call handoff_rules,$(LP_HANDOFF_DIR),$(LP_FINAL),$(LP_SDC_FUNC),$(LP_SIGNOFF_RUN),$(LP_SDC_SHIFT)))

lp_handoff_sdc_check: $(LP_HANDOFF_DIR)/colorsep_func.sdc $(LP_HANDOFF_DIR)/colorsep_shift.sdc
	$(call handoff_sdc_check,$(LP_DIR),$(LP_HANDOFF_DIR),$(LP_SIGNOFF_RUN),$(LP_SDC_FUNC),$(LP_SDC_SHIFT))

.PHONY: lp_handoff lp_handoff_sdc_check

# Power of the stepping by group against the metal-only revision, from sign-off's power
# report by instance of both runs on the same workload, with the estimate of the plan
lp_power_breakdown:
	mkdir -p $(LP_DIR)
	python3 scripts/power_breakdown.py --stepping $(LP_SIGNOFF_RUN) --reference $(METAL_SIGNOFF_RUN) \
	    --estimate 49 50 | tee $(LP_DIR)/power_breakdown.txt

# Macro clock gates at ss and ff and the falling-edge read at ss, one corner a session
# macro_clock_timing SIGNOFF_RUN,SDC_FILES,LOG_STEM[,UNGATED]
define macro_clock_timing
	UNGATED=$(4) SIGNOFF_DIR=$(1) SDC_FILES="$(2)" CORNER=ss_100C_1v60 \
	    openroad -no_init -no_splash -exit scripts/macro_clock_timing.tcl | tee $(3)_ss.log \
	    | grep '^macro clock gate: worst\|^macro clock gate: no\|^falling-edge read: worst\|^macro clock timing'
	UNGATED=$(4) SIGNOFF_DIR=$(1) SDC_FILES="$(2)" CORNER=ff_n40C_1v95 \
	    openroad -no_init -no_splash -exit scripts/macro_clock_timing.tcl | tee $(3)_ff.log \
	    | grep '^macro clock gate: worst\|^macro clock gate: no\|^macro clock timing'
endef

lp_macro_clock_timing:
	mkdir -p $(LP_DIR)
	$(call macro_clock_timing,$(LP_SIGNOFF_RUN),$(LP_SDC_FUNC),$(LP_DIR)/macro_clock_timing)

# The base's run as the reference: its macro clock pins run free.
macro_clock_timing_reference:
	$(call macro_clock_timing,$(SIGNOFF_RUN),$(SDC_FUNC),$(BUILD)/macro_clock_timing,1)

# The same on the stepping's final layout with the layout's own extraction, whose database
# the layout tool writes
lp_macro_clock_timing_layout: $(LP_FINAL).odb
	IN_DB=$< SPEF_FILE=$(LP_FINAL).slow.spef SDC_FILES="$(LP_SDC_FUNC)" CORNER=ss_100C_1v60 \
	    $(call run_layout,scripts/macro_clock_timing.tcl,$(LP_FINAL).macro_clock_timing_ss.log)
	IN_DB=$< SPEF_FILE=$(LP_FINAL).fast.spef SDC_FILES="$(LP_SDC_FUNC)" CORNER=ff_n40C_1v95 \
	    $(call run_layout,scripts/macro_clock_timing.tcl,$(LP_FINAL).macro_clock_timing_ff.log)

.PHONY: lp_power_breakdown lp_macro_clock_timing macro_clock_timing_reference lp_macro_clock_timing_layout

# Figures of the signed-off layouts
# OpenROAD reads sign-off's own database, parasitics and constraints of each revision:
# the divide step's slack and the worst slack of each interface's port paths at ss.
# signoff_figures REVISION_DIR,SIGNOFF_DIR,FUNC_SDC_FILES[,SHIFT_SDC_FILES]
define signoff_figures
	SIGNOFF_DIR=$(2) SDC_FILES="$(3)" \
	    openroad -no_init -no_splash -exit scripts/divide_step.tcl > $(1)/divide_step.log
	grep '^divide step' $(1)/divide_step.log
	SIGNOFF_DIR=$(2) MODE=func SDC_FILES="$(3)" \
	    openroad -no_init -no_splash -exit scripts/port_budgets.tcl > $(1)/port_budgets_func.log
	SIGNOFF_DIR=$(2) MODE=shift SDC_FILES="$(or $(4),$(SDC_SHIFT))" \
	    openroad -no_init -no_splash -exit scripts/port_budgets.tcl > $(1)/port_budgets_shift.log
	grep -h '^port budget' $(1)/port_budgets_func.log $(1)/port_budgets_shift.log
endef

signoff_figures:
	$(call signoff_figures,$(BUILD),$(BUILD)/signoff/colorsep,$(SDC_FUNC))

eco_signoff_figures:
	$(call signoff_figures,$(ECO_DIR),$(BUILD)/signoff/colorsep-eco,$(ECO_SDC_FUNC))

.PHONY: signoff_figures eco_signoff_figures

# Hand-off SDC against the project's
# OpenROAD reads each mode's hand-off SDC, without the sign-off helper, and the project's SDC,
# each on the signed-off layout at every corner, so that both count from the reference pin
# picked for all corners. The worst setup and hold slack of every port group at ss must agree
# within 1 ps.
# handoff_sdc_check REVISION_DIR,HANDOFF_DIR,SIGNOFF_RUN,FUNC_SDC_FILES[,SHIFT_SDC_FILES]
define handoff_sdc_check
	! grep -in signoff $(2)/colorsep_func.sdc $(2)/colorsep_shift.sdc
	mkdir -p $(1)/handoff_sdc
	$(call port_budgets,$(3),func,$(4),$(1)/handoff_sdc/project_func.log)
	$(call port_budgets,$(3),func,$(2)/colorsep_func.sdc,$(1)/handoff_sdc/handoff_func.log)
	$(call port_budgets,$(3),shift,$(or $(5),$(SDC_SHIFT)),$(1)/handoff_sdc/project_shift.log)
	$(call port_budgets,$(3),shift,$(2)/colorsep_shift.sdc,$(1)/handoff_sdc/handoff_shift.log)
	tclsh scripts/compare_port_budgets.tcl 1 $(1)/handoff_sdc/project_func.log $(1)/handoff_sdc/handoff_func.log \
	    $(1)/handoff_sdc/project_shift.log $(1)/handoff_sdc/handoff_shift.log | tee $(1)/handoff_sdc/compare.log
endef

# port_budgets SIGNOFF_RUN,MODE,SDC_FILES,LOG
port_budgets = SIGNOFF_DIR=$(1) MODE=$(2) SDC_FILES="$(3)" CORNERS="$(HANDOFF_CORNERS)" DIGITS=5 \
    openroad -no_init -no_splash -exit scripts/port_budgets.tcl > $(4)

handoff_sdc_check: $(HANDOFF_DIR)/colorsep_func.sdc $(HANDOFF_DIR)/colorsep_shift.sdc
	$(call handoff_sdc_check,$(BUILD),$(HANDOFF_DIR),$(SIGNOFF_RUN),$(SDC_FUNC))

eco_handoff_sdc_check: $(ECO_HANDOFF_DIR)/colorsep_func.sdc $(ECO_HANDOFF_DIR)/colorsep_shift.sdc
	$(call handoff_sdc_check,$(ECO_DIR),$(ECO_HANDOFF_DIR),$(ECO_SIGNOFF_RUN),$(ECO_SDC_FUNC))

.PHONY: handoff_sdc_check eco_handoff_sdc_check

# Continuous integration
# Every step runs, and the closing line counts them. The steps after placement read its
# database, so they fail without running when placement has failed.
CI_STEPS := tool_versions ci_signoff ci_eco_signoff ci_metal_signoff metal_mutants place equivalence early \
    placed_checks floorplan_check compact_sources_check compact_place compact_floorplan_check_placed \
    compact_spare_map_placed ci_fast_signoff fast_compare fast_crossing fast_place fast_floorplan_check_placed \
    fast_spare_map_placed ci_lp_signoff lp_compare lp_gate_assertion lp_gate_assertion_selftest lp_place \
    lp_floorplan_check_placed crossing_delays crossing_reset_length

ci_signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci

ci_eco_signoff: eco_sources
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_eco

ci_metal_signoff: metal_sources
	signoff run $(METAL_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_metal

ci_fast_signoff: fast_sources
	signoff run $(FAST_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_fast

ci_lp_signoff: lp_sources
	signoff run $(LP_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_lp

.PHONY: ci_metal_signoff ci_fast_signoff ci_lp_signoff

ci:
	@passed=0; failed=0; placed=1; \
	for step in $(CI_STEPS); do \
	    echo "ci: $$step"; \
	    if [ $$placed = 0 ]; then \
	        echo "ci: $$step failed, placement did not finish"; failed=$$((failed + 1)); \
	    elif $(MAKE) --no-print-directory $$step; then \
	        echo "ci: $$step passed"; passed=$$((passed + 1)); \
	    else \
	        echo "ci: $$step failed"; failed=$$((failed + 1)); \
	        if [ $$step = place ]; then placed=0; fi; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Static-drop feed points
# Sign-off feeds each supply only at the ends of its met5 straps, which the
# committed configuration lists; this holds that list to the final layout.
power_sources: $(FINAL).def
	python3 scripts/power_sources.py --def $< --out $(BUILD)/colorsep.sources.toml
	cmp $(BUILD)/colorsep.sources.toml signoff/colorsep.sources.toml

.PHONY: power_sources

# Full sign-off from a clean build
# The sign-off command judges the layout, then the project's own checks cover
# what it does not measure. Every check runs, and the closing line counts them.
PROJECT_CHECKS := power_sources clock_report_routed scan_shift xprop reset_domains floorplan_check loop signoff_figures \
    equivalence_synth equivalence_final_synth handoff_sdc_check crossing_delays crossing_reset_length
ECO_PROJECT_CHECKS := eco_power_sources eco_clock_wires eco_clock_report_routed eco_scan_shift eco_xprop eco_reset_domains \
    eco_floorplan_check eco_cell_count eco_equivalence_synth eco_equivalence_final_synth eco_compare eco_signoff_figures \
    eco_handoff_sdc_check
METAL_PROJECT_CHECKS := metal_power_sources metal_clock_wires metal_masks metal_clock_report_routed metal_scan_shift \
    metal_xprop metal_reset_domains metal_floorplan_check metal_cell_count metal_spares metal_equivalence_synth \
    metal_equivalence_final_synth metal_compare metal_signoff_figures metal_handoff_sdc_check
COMPACT_PROJECT_CHECKS := compact_sources_check compact_power_sources compact_clock_report_routed compact_scan_shift \
    compact_xprop compact_reset_domains compact_floorplan_check compact_spare_map compact_equivalence_synth \
    compact_equivalence_final_synth compact_signoff_figures compact_handoff_sdc_check

FAST_PROJECT_CHECKS := bench_unwritten fast_config_mutant_proof fast_config_mutant_equivalence fast_compare fast_compare_random fast_crossing fast_pins fast_power_sources \
    fast_clock_report_routed fast_scan_shift fast_xprop fast_reset_domains fast_floorplan_check fast_spare_map \
    fast_equivalence_synth fast_equivalence_final_synth fast_signoff_figures fast_handoff_sdc_check

LP_PROJECT_CHECKS := lp_compare lp_compare_selftest lp_compare_random lp_compare_random_selftest lp_gate_assertion \
    lp_gate_assertion_selftest lp_pins lp_power_sources lp_clock_report_routed lp_scan_shift lp_xprop lp_reset_domains \
    lp_floorplan_check lp_spare_map lp_equivalence_synth lp_equivalence_final_synth lp_signoff_figures \
    lp_macro_clock_timing lp_power_breakdown lp_handoff_sdc_check

# Sign-off order, and each build's sign-off step and project checks
SIGNOFF_BUILDS := base eco metal compact fast lp
SIGN_OFF_base := sign_off
SIGN_OFF_eco := eco_sign_off
SIGN_OFF_metal := metal_sign_off
SIGN_OFF_compact := compact_sign_off
SIGN_OFF_fast := fast_sign_off
SIGN_OFF_lp := lp_sign_off
CHECKS_base := $(PROJECT_CHECKS)
CHECKS_eco := $(ECO_PROJECT_CHECKS)
CHECKS_metal := $(METAL_PROJECT_CHECKS)
CHECKS_compact := $(COMPACT_PROJECT_CHECKS)
CHECKS_fast := $(FAST_PROJECT_CHECKS)
CHECKS_lp := $(LP_PROJECT_CHECKS)

# The hand-off SDC files follow each build's sign-off run, in its hand-off SDC check.
SIGNOFF_VIEWS := layout $(filter-out %.sdc,$(HANDOFF_VIEWS)) eco_gds $(filter-out %.sdc,$(ECO_HANDOFF_VIEWS)) \
    metal_gds $(filter-out %.sdc,$(METAL_HANDOFF_VIEWS)) compact_gds $(filter-out %.sdc,$(COMPACT_HANDOFF_VIEWS)) \
    fast_gds $(filter-out %.sdc,$(FAST_HANDOFF_VIEWS)) lp_gds $(filter-out %.sdc,$(LP_HANDOFF_VIEWS))

# The proofs of the final netlists take the longest, so they run beside the other steps, two
# at a time.
PROOF_STEPS := equivalence_final eco_equivalence metal_equivalence compact_equivalence fast_equivalence lp_equivalence
PROOF_DIR := $(BUILD)/proofs
PROOF_LANES := 2

# Parallel work
# The six builds are made side by side, at most SIGNOFF_JOBS steps at once. Then the sign-off
# runs go one at a time, and each build's project checks run in the background while the next
# build is signed off. Every step writes its log and status into STEP_DIR, and the closing
# line counts them all.
SIGNOFF_JOBS := 4
STEP_DIR := $(BUILD)/steps

# signoff_chain BUILD
define signoff_chain
echo "signoff: $(SIGN_OFF_$(1))"; \
if $(MAKE) --no-print-directory $(SIGN_OFF_$(1)); then passed=$$((passed + 1)); \
else echo "signoff: $(SIGN_OFF_$(1)) failed"; failed=$$((failed + 1)); fi; \
( for step in $(CHECKS_$(1)); do \
    if $(MAKE) --no-print-directory $$step > $(STEP_DIR)/$$step.log 2>&1; then echo 0; else echo 1; fi \
        > $(STEP_DIR)/$$step.status; \
  done ) &
endef

# step_tally DIR,STEPS
define step_tally
for step in $(2); do \
    echo "signoff: $$step"; tail -n 3 $(1)/$$step.log; \
    if [ "$$(cat $(1)/$$step.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); \
    else echo "signoff: $$step failed, see $(1)/$$step.log"; failed=$$((failed + 1)); fi; \
done;
endef

signoff:
	@rm -rf $(PROOF_DIR) $(STEP_DIR); mkdir -p $(PROOF_DIR) $(STEP_DIR); \
	echo "signoff: builds"; \
	if ! $(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) $(SIGNOFF_VIEWS); then \
	    echo "signoff: the builds failed"; echo "0 passed, 1 failed"; exit 1; \
	fi; \
	printf '%s\n' $(PROOF_STEPS) | xargs -P $(PROOF_LANES) -I STEP sh -c \
	    'if $(MAKE) --no-print-directory STEP > $(PROOF_DIR)/STEP.log 2>&1; then echo 0; else echo 1; fi \
	        > $(PROOF_DIR)/STEP.status' & \
	passed=0; failed=0; \
	$(foreach build,$(SIGNOFF_BUILDS),$(call signoff_chain,$(build))) \
	wait; \
	$(call step_tally,$(STEP_DIR),$(foreach build,$(SIGNOFF_BUILDS),$(CHECKS_$(build)))) \
	$(call step_tally,$(PROOF_DIR),$(PROOF_STEPS)) \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_FLAGS :=

sign_off:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/layout $(BUILD)/views $(BUILD)/equivalence $(BUILD)/equivalence_final \
	    $(BUILD)/equivalence_synth $(BUILD)/equivalence_final_synth $(BUILD)/eco $(BUILD)/metal \
	    $(BUILD)/handoff $(BUILD)/handoff_sdc $(BUILD)/compact $(BUILD)/fast $(BUILD)/lp $(BUILD)/proofs \
	    $(BUILD)/steps $(BUILD)/signoff $(STAMPS)

FORCE:

.PHONY: all model cases bench bench_four_state loop scan_shift xprop synth views layout $(LAYOUT_STAGES) $(MISSING_STAGES) equivalence early \
    placed_checks floorplan_check tool_versions ci_signoff ci_eco_signoff ci signoff sign_off clean FORCE
