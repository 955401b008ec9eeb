# Tool commands, included by the Makefile

# Versions, part of every stage's digest
TOOL_VERSIONS := $(shell gatesyn --version; laypnr --version; eqcheck --version)

# Synthesis: synthesize OUT_DIR,SDC,RTL_FILES
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) 2>&1 | tee $(1)/synth.log

# Synthesis of the faster grade, with the margin taken from its own period
synthesize_fast = gatesyn tools/fast_synth.tcl $(1) $(2) $(3) 2>&1 | tee $(1)/synth.log

# Layout: run_layout SCRIPT,LOG
# Options that only this tool takes reach the scripts through LAYOUT_OPTIONS.
LAYOUT_OPTIONS := tools/layout_options.tcl
run_layout = LAYOUT_OPTIONS=$(LAYOUT_OPTIONS) laypnr -no_init -no_splash -threads $(LAYOUT_THREADS) -exit -log $(2) $(1)

# Netlist copy for the checker: checker_copy NETLIST,COPY
# scan_out leaves the ports, and cells without connections (taps and fill) leave the design.
checker_copy = perl -0pe 's/\bscan_out\s*,\s*//; s/,\s*scan_out\b(?=[\s,)])//; s/\boutput\s+\[8:0\]\s+scan_out\s*;/wire [8:0] scan_out;/; s/^\s*\S+\s+\S+\s*\(\s*\);\s*\n//mg' \
    $(1) > $(2)

# Equivalence: prove_equal NETLIST,STAGES_DIRS,WORK_DIR,RTL_FILES
# A netlist built from two syntheses (the ECO's) takes the hints of both.
# The checker refuses paths through a link and inputs in its working folder, so it runs in
# the real folder with its inputs in in/. Scan outputs leave both designs, and scan_en is
# held low, so the netlist is compared in functional mode. Cells without connections (taps)
# have no logic and no timing view, so the netlist's copy drops them.
# The reference reads past the end of the output buffer's nine entries as x, which no state
# after reset reaches, so an x of the reference may match any value. Both resets are held for
# eight cycles, long enough for each to pass the other domain's synchronizers. The clock
# tree copies clock gates to its leaves, and each copy stands for its gate's enable.
define prove_equal
rm -rf $(3)
mkdir -p $(3)/in
gatesyn ref --top colorsep --lib $(SLOW_LIB) --lib $(SRAM_LIB) --remove-port scan_out \
    --findings $(3)/in/ref.findings -o $(3)/in/ref.v $(4)
$(call checker_copy,$(1),$(3)/in/netlist.v)
index=0; for stages in $(2); do cp -r $$stages $(3)/in/stages_$$index; index=$$((index + 1)); done
hints=$$(cd $(3) && ls -d in/stages_* | sed "s/.*/'&'/" | paste -sd, -); printf '%s\n' \
    "input_paths:" \
    "  - ['in/ref.v', 'in/ref.v.boxes']" \
    "  - ['in/netlist.v', 'in/ref.v.boxes']" \
    "verilog_design1_top: colorsep" \
    "verilog_design2_top: colorsep" \
    "liberty_files: ['$(SLOW_LIB)', '$(SRAM_LIB)']" \
    "mode: replace" \
    "golden_x: dont_care" \
    "coarse_cells: true" \
    "clock: [pix_clk, hclk]" \
    "control_rule: off" \
    "cloned_gates: allow" \
    "reset: {pix_rst_n: 0, hresetn: 0}" \
    "reset_cycles: 8" \
    "constants: {scan_en: 0}" \
    "hints: [$$hints]" \
    "threads: $(THREADS)" \
    "budget_wall_s: $(EQUIVALENCE_SECONDS)" \
    "report_json: report.json" \
    "log_file: eqcheck.log" > $(3)/job.yaml
cd "$$(realpath $(3))" && eqcheck --config job.yaml
endef

# Equivalence of two netlists: prove_netlists_equal REFERENCE,NETLIST,WORK_DIR
# The synthesized netlist is the reference and the routed one is compared with it register by
# register, each pair found by its instance name. The layout keeps the synthesis' names (the
# scan swap keeps each flop's name, and the ECO gives each spare flop that it takes its
# register's name), so a pair that does not match fails the proof rather than passing it.
# scan_en is held low, the functional mode, which sign-off's functional constraints hold too.
# The chains that it selects are covered by the scan shift simulation. scan_out leaves both
# copies, because synthesis ties it and the layout drives it from the chains' ends.
# The clock tree's copies of a clock gate are taken to power up as their gate. That holds from
# the first low phase of the clock on, when every copy's latch takes the same enable.
# The chains let a second flop read each synchronizer's first stage, which the rule on pulses
# and crossings refuses, so that rule is off as in prove_equal. Crossings are sign-off's.
# Spare cells drive nothing and so give no compare point, taps and fill leave the copy, and
# antenna diodes only load a net, which the checker lets off and counts in its verdict.
define prove_netlists_equal
rm -rf $(3)
mkdir -p $(3)/in
$(call checker_copy,$(1),$(3)/in/reference.v)
$(call checker_copy,$(2),$(3)/in/netlist.v)
printf '%s\n' \
    "input_paths:" \
    "  - ['in/reference.v']" \
    "  - ['in/netlist.v']" \
    "verilog_design1_top: colorsep" \
    "verilog_design2_top: colorsep" \
    "liberty_files: ['$(SLOW_LIB)', '$(SRAM_LIB)']" \
    "registers: paired" \
    "clock: [pix_clk, hclk]" \
    "control_rule: off" \
    "cloned_gates: allow" \
    "constants: {scan_en: 0}" \
    "threads: $(THREADS)" \
    "budget_wall_s: $(EQUIVALENCE_SECONDS)" \
    "report_json: report.json" \
    "log_file: eqcheck.log" > $(3)/job.yaml
cd "$$(realpath $(3))" && eqcheck --config job.yaml
endef

# Equivalence of two RTL copies from reset: prove_from_reset GOLDEN_RTL,CANDIDATE_RTL,WORK_DIR,CUT_MODULES,VERDICT
# Each copy is written as a reference in which the modules of CUT_MODULES are boxes, so their
# outputs are free inputs of the proof and their inputs are compared. The checker reads word
# cells in the golden alone, so Yosys lowers both references to gate cells alike and ties the
# x of their unreachable case arms to 0. Both designs start from the reset, held for eight
# cycles, so a state that no reset reaches cannot fail the proof, as it would in a paired or
# strict one. scan_en and scan_mode are held low, the functional mode, and every other input
# is free on every cycle.
# VERDICT is equivalent, or different for a self-test that a difference must fail; any other
# end, a budget or a refused input among them, fails the target.
define prove_from_reset
rm -rf $(3)
mkdir -p $(3)/in
gatesyn ref --top colorsep --lib $(SLOW_LIB) --lib $(SRAM_LIB) $(addprefix --blackbox ,$(4)) \
    --findings $(3)/in/golden.findings -o $(3)/in/golden_words.v $(1)
gatesyn ref --top colorsep --lib $(SLOW_LIB) --lib $(SRAM_LIB) $(addprefix --blackbox ,$(4)) \
    --findings $(3)/in/candidate.findings -o $(3)/in/candidate_words.v $(2)
cmp $(3)/in/golden_words.v.boxes $(3)/in/candidate_words.v.boxes
for design in golden candidate; do \
    TMPDIR=/tmp yosys -q -l $(3)/lower_$$design.log -p "read_verilog -lib $(3)/in/$${design}_words.v.boxes; \
        read_verilog -icells $(3)/in/$${design}_words.v; read_liberty -lib $(SLOW_LIB); read_liberty -lib $(SRAM_LIB); \
        hierarchy -top colorsep; techmap; setundef -zero; opt_clean; write_verilog -noattr -noexpr $(3)/in/$$design.v"; \
done
printf '%s\n' \
    "input_paths:" \
    "  - ['in/golden.v', 'in/golden_words.v.boxes']" \
    "  - ['in/candidate.v', 'in/golden_words.v.boxes']" \
    "verilog_design1_top: colorsep" \
    "verilog_design2_top: colorsep" \
    "liberty_files: ['$(SLOW_LIB)', '$(SRAM_LIB)']" \
    "mode: reset" \
    "fine_cells: both" \
    "clock: [pix_clk, hclk]" \
    "control_rule: off" \
    "reset: {pix_rst_n: 0, hresetn: 0}" \
    "reset_cycles: 8" \
    "constants: {scan_en: 0, scan_mode: 0}" \
    "threads: $(THREADS)" \
    "budget_wall_s: $(EQUIVALENCE_SECONDS)" \
    "report_json: report.json" \
    "trace_vcd: difference.vcd" \
    "log_file: eqcheck.log" > $(3)/job.yaml
cd "$$(realpath $(3))" && { status=0; eqcheck --config job.yaml || status=$$?; echo $$status > exit_code; }
case "$(5):$$(cat $(3)/exit_code)" in \
    equivalent:0) grep 'Verdict: EQUIVALENT' $(3)/eqcheck.log ;; \
    different:1) grep 'Verdict: NOT-EQUIVALENT' $(3)/eqcheck.log ;; \
    *) echo "expected $(5), the checker ended with exit $$(cat $(3)/exit_code)" >&2; exit 1 ;; \
esac
endef

# Tools on the path, with their versions
tool_versions:
	@for tool in gatesyn laypnr eqcheck signoff; do \
	    command -v $$tool > /dev/null || { echo "$$tool is not on the path" >&2; exit 1; }; \
	    $$tool --version; \
	done

# Four-state simulation: simulate_four_state TOP,FILES,LOG
# The kit's cell models run in their functional form without specify blocks, and every
# register starts unknown. A run that does not finish shows the end of its log.
simulate_four_state = poppy sim --top $(1) -DFUNCTIONAL -DUNIT_DELAY= -nospecify --seed 1 \
    --threads $(THREADS) --build-threads $(THREADS) $(2) > $(3) 2>&1 || { grep -v ': warning:' $(3) | tail -20; exit 1; }

# Testbench run in the four-state simulator: simulate_bench PLUSARGS,LOG
simulate_bench = poppy sim -f tb/colorsep_tb.f --top colorsep_tb --timescale 1ns/1ps \
    --build-threads $(THREADS) $(1) +period_ns=11.764 > $(2) 2>&1
