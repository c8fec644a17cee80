# Tool commands

# Synthesis of one level
# Needs SYNTH_TOP, SYNTH_OUT, SYNTH_RTL, SYNTH_SDC, SYNTH_BLACKBOX and SYNTH_MACRO_LIBS in the environment.
SYNTHESIS = gatesyn tools/synth.tcl

# Place and route, run on a Tcl script
LAYOUT = laypnr -exit

# Options of the place and route tool that the layout scripts take from procs
LAYOUT_HOOKS = tools/layout_hooks.tcl
export LAYOUT_HOOKS

# Simulation, four-state, compiled and run at once
SIMULATE = poppy sim --threads $(THREADS)

# Simulation through Verilator's options
VERILATE = poppy verilate

# Simulation of a file list, for the check scripts, which fill in {files} and {top}
SIMULATE_LIST = $(SIMULATE) -f {files} --top {top}

# The same for a netlist on the kit's cell models, without their timing checks
SIMULATE_NETLIST_LIST = $(SIMULATE) -nospecify -f {files} --top {top}

# Equivalence of a synthesized netlist with its RTL
# $(call prove_synthesis,FOLDER,TOP,CLOCKS) runs in the real folder behind the
# build link, with its inputs one folder below, since the checker refuses both
# a path through a link and inputs in its working folder. With two clocks the
# job turns the control rule off, so glitches and crossings go unchecked there;
# the sign-off command's crossings check covers the crossings.
define prove_synthesis
	@set -e; work=$$(realpath $1)/equiv; rm -rf $$work; mkdir -p $$work/in; \
	cp $1/reference.v $1/reference.v.boxes $1/$2.v $$work/in/; \
	cp -r $1/stages $$work/in/stages; \
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/$2.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$2'"; \
	  echo "verilog_design2_top: '$2'"; \
	  echo "liberty_files: ['$(abspath $(SLOW_LIB))'$(foreach lib,$(SYNTH_MACRO_LIBS),, '$(abspath $(lib))')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(strip $3))]"; \
	  echo "constants: {scan_en: 0}"; \
	  $(if $(word 2,$3),echo "control_rule: off"; echo "crossings: best_effort";) \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $$work/job.yaml; \
	status=0; (cd $$work && eqcheck --config job.yaml > run.log 2>&1) || status=$$?; \
	tail -5 $$work/run.log; echo "equivalence of $2: exit $$status"; exit $$status
endef

# Equivalence of a routed netlist with its RTL
# $(call prove_layout,FOLDER,NETLIST,TOP,CLOCKS,RTL,HINTS) writes a reference of
# the RTL and a copy of the netlist, both without the scan outputs, and proves
# them in FOLDER/equiv. Scan is held off, and the checker drops the fill and tap
# cells, which have no function.
define prove_layout
	@set -e; mkdir -p $1; work=$$(realpath $1)/equiv; rm -rf $$work; mkdir -p $$work/in; \
	gatesyn ref --top $3 --lib $(abspath $(SLOW_LIB)) $(foreach lib,$(SYNTH_MACRO_LIBS),--lib $(abspath $(lib))) \
	    --remove-port scan_out --threads $(THREADS) --findings $$work/reference.findings \
	    -o $$work/in/reference.v $5 > $$work/reference.log 2>&1 || { tail -5 $$work/reference.log; exit 1; }; \
	python3 scripts/remove_ports.py $2 $$work/in/$3.v --top $3 --port scan_out; \
	cp -r $6 $$work/in/stages; \
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/$3.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$3'"; \
	  echo "verilog_design2_top: '$3'"; \
	  echo "liberty_files: ['$(abspath $(SLOW_LIB))'$(foreach lib,$(SYNTH_MACRO_LIBS),, '$(abspath $(lib))')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(strip $4))]"; \
	  echo "constants: {scan_en: 0}"; \
	  $(if $(word 2,$4),echo "control_rule: off"; echo "crossings: best_effort";) \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $$work/job.yaml; \
	status=0; (cd $$work && eqcheck --config job.yaml > run.log 2>&1) || status=$$?; \
	tail -5 $$work/run.log; echo "equivalence of routed $3: exit $$status"; exit $$status
endef

# Equivalence of a mutant with the RTL
# $(call prove_mutant,FOLDER,TOP,RTL,MUTATED_RTL,CLOCK,RESET) synthesizes the
# mutated sources, proves that netlist equal to them, and then proves it equal to
# a reference of the unchanged sources. Both proofs start after RESET, an input
# held at 0 for three cycles of CLOCK, and compare every output in every cycle.
# Registers that no reset sets may power up in any state, alike in the bits that
# the checker pairs. Only exit 0 of both passes, so no answer within the budget
# (exit 2) fails.
define prove_mutant
	@set -e; mkdir -p $1; work=$$(realpath $1)/equiv; rm -rf $$work; mkdir -p $$work/in; \
	gatesyn ref --top $2 --threads $(THREADS) -o $$work/in/original.v $3 > $$work/original.log 2>&1 \
	    || { tail -5 $$work/original.log; exit 1; }; \
	gatesyn ref --top $2 --threads $(THREADS) -o $$work/in/mutated_rtl.v $4 > $$work/mutated_rtl.log 2>&1 \
	    || { tail -5 $$work/mutated_rtl.log; exit 1; }; \
	gatesyn --top $2 --lib $(abspath $(SLOW_LIB)) --threads $(THREADS) --same-polarity --stages $$work/in/stages \
	    -o $$work/in/mutated.v $4 > $$work/synth.log 2>&1 || { tail -5 $$work/synth.log; exit 1; }; \
	for golden in mutated_rtl original; do \
	    { echo "input_paths:"; \
	      echo "  - ['in/$$golden.v', 'in/$$golden.v.boxes']"; \
	      echo "  - ['in/mutated.v', 'in/$$golden.v.boxes']"; \
	      echo "verilog_design1_top: '$2'"; \
	      echo "verilog_design2_top: '$2'"; \
	      echo "liberty_files: ['$(abspath $(SLOW_LIB))']"; \
	      echo "mode: reset"; \
	      echo "reset: {$6: 0}"; \
	      echo "reset_cycles: 3"; \
	      echo "unset_registers: coupled"; \
	      echo "golden_x: free"; \
	      echo "coarse_cells: true"; \
	      echo "clock: [$5]"; \
	      echo "hints: ['in/stages']"; \
	      echo "threads: $(THREADS)"; \
	      echo "budget_wall_s: $(MUTANT_PROOF_BUDGET)"; \
	      echo "report_json: '$$golden.report.json'"; \
	      echo "log_file: '$$golden.equiv.log'"; } > $$work/$$golden.yaml; \
	    status=0; (cd $$work && eqcheck --config $$golden.yaml > $$golden.run.log 2>&1) || status=$$?; \
	    tail -3 $$work/$$golden.run.log; echo "equivalence of the mutated $2 with the $$golden sources: exit $$status"; \
	    [ $$status -eq 0 ] || exit $$status; \
	done
endef

comma := ,
space := $(subst ,, )

# Tool versions for the record
tool-versions:
	@gatesyn --version 2>&1 | head -1
	@laypnr -version 2>&1 | head -1
	@poppy --version 2>&1 | head -1
	@eqcheck --version 2>&1 | head -1

.PHONY: tool-versions

# Tools that the machine must provide
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	    command -v $$tool >/dev/null 2>&1 || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools-present: all four found"

.PHONY: tools-present

# Warnings of the layout tool's timer that the read-back of the hand-off views allows
VIEWS_TIMER_WARNINGS = tools/timer_warnings.txt
