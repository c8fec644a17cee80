# Equivalent mutants

MUTANT_DIR = $(BUILD)/mutants
MUTANT_PROOF_BUDGET ?= 600

.PHONY: equiv-mutant-decode-step miter-mutant-decode-step

# Miter of a mutant with the RTL, from a start of zeros
# $(call prove_mutant_miter,FOLDER,TOP,RTL,MUTATED_RTL) joins both designs in a
# miter that compares every output at every step under free inputs, resets
# included, and proves its output low with signal correspondence and induction.
# The clock gates are a latch and an AND (tests/cases/clock_gate_latch_model.v),
# and every flip-flop and latch becomes logic at a global step, so the gated
# clocks are free signals like the clock itself. The scan enable is held at 0,
# as in functional operation, since shift mode opens every gate.
# Only the line "Networks are equivalent" passes. A counterexample, an undecided
# end or a tool that does not run fails.
MITER_GATE_MODEL = tests/cases/clock_gate_latch_model.v

define prove_mutant_miter
	@set -e; mkdir -p $1/miter; \
	yosys -q -l $1/miter/miter.log -p "read_verilog $(MITER_GATE_MODEL); read_slang --top $2 $3; hierarchy -top $2; \
	    proc; flatten; rename $2 original; design -stash original; \
	    read_verilog $(MITER_GATE_MODEL); read_slang --top $2 $4; hierarchy -top $2; proc; flatten; rename $2 mutated; \
	    design -stash mutated; design -copy-from original -as original original; \
	    design -copy-from mutated -as mutated mutated; miter -equiv -flatten original mutated miter; \
	    hierarchy -top miter; delete -port miter/in_scan_en; connect -set in_scan_en 1'b0; clk2fflogic; \
	    setundef -undriven -zero; techmap; zinit -all; opt -fast; dffunmap; opt_clean; \
	    abc -g AND; opt_clean; write_aiger -zinit $1/miter/miter.aig" || { tail -5 $1/miter/miter.log; exit 1; }; \
	yosys-abc -c "read_aiger $1/miter/miter.aig; print_stats; &get; &scl; &lcorr; &scorr; &put; print_stats; dprove" \
	    > $1/miter/prove.log 2>&1 || { tail -5 $1/miter/prove.log; exit 1; }; \
	tail -4 $1/miter/prove.log; \
	if grep -q "Networks are equivalent" $1/miter/prove.log; then \
	    echo "miter of the mutated $2: equivalent"; \
	else \
	    echo "miter of the mutated $2: not proved"; exit 1; \
	fi
endef

# rtl/tsp_config.sv, 'step == 2'd0' inverted in decode_step
# The line is found by the assignment of decode_step, since edits above it move it.
# The response is taken in the last step of an access, and the address and the
# write bit are held from its start, so read selects loaded in steps 1 and 2
# equal those loaded in step 0.
DECODE_STEP_OLD ?= step == 2'd0
DECODE_STEP_NEW ?= step != 2'd0
DECODE_STEP_DIR = $(MUTANT_DIR)/decode_step
CONFIG_RTL = $(RTL_PACKAGE) rtl/bit_sync.sv rtl/clock_gate.sv

DECODE_STEP_ASSIGN = assign decode_step =

$(DECODE_STEP_DIR)/tsp_config.sv: rtl/tsp_config.sv scripts/mutate_rtl.py FORCE
	@lines=$$(grep -nF "$(DECODE_STEP_ASSIGN)" rtl/tsp_config.sv | cut -d: -f1); \
	[ $$(echo "$$lines" | grep -c .) -eq 1 ] || { echo "decode_step: '$(DECODE_STEP_ASSIGN)' stands on \
	    $$(echo "$$lines" | grep -c .) lines of rtl/tsp_config.sv, not one"; exit 1; }; \
	python3 scripts/mutate_rtl.py rtl/tsp_config.sv --line $$lines --old "$(DECODE_STEP_OLD)" --new "$(DECODE_STEP_NEW)" -o $@

equiv-mutant-decode-step: $(DECODE_STEP_DIR)/tsp_config.sv
	$(call prove_mutant,$(DECODE_STEP_DIR),tsp_config,$(CONFIG_RTL) rtl/tsp_config.sv,$(CONFIG_RTL) $<,clk,rst_n)

miter-mutant-decode-step: $(DECODE_STEP_DIR)/tsp_config.sv
	$(call prove_mutant_miter,$(DECODE_STEP_DIR),tsp_config,$(CONFIG_RTL) rtl/tsp_config.sv,$(CONFIG_RTL) $<)
