# Project checks

CHECKS = $(BUILD)/checks
CELL_MODEL_DIR ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CELL_MODELS = $(CELL_MODEL_DIR)/primitives.v $(CELL_MODEL_DIR)/sky130_fd_sc_hd.v

.PHONY: equiv-final-quarter scan-quarter-sim xcheck

# Equivalence of the routed partition
equiv-final-quarter: $(QUARTER_FINAL).odb
	$(call prove_layout,$(CHECKS)/equiv_final_quarter,$(QUARTER_FINAL).v,tsp_quarter,clk,$(QUARTER_RTL),$(SYNTH_DIR)/quarter/stages)

# Scan shift through the routed partition's chains
# The flops of the cell models get a unit delay, so that no data can race a
# clock edge through the zero-delay clock tree.
SCAN_QUARTER_NETLIST ?= $(QUARTER_FINAL).v
SCAN_QUARTER_CHAINS ?= $(QUARTER)/place/chains.txt

scan-quarter-sim: $(QUARTER_FINAL).odb
	python3 scripts/scan_shift.py --netlist $(SCAN_QUARTER_NETLIST) --top tsp_quarter \
	    --chains $(SCAN_QUARTER_CHAINS) --out $(CHECKS)/scan_quarter \
	    --models $(CELL_MODELS) --define FUNCTIONAL --define 'UNIT_DELAY=#1' \
	    --hold scan_en=1 --hold rst_n=1 --simulator '$(SIMULATE_NETLIST_LIST)'

# Four-state reset check of the top's RTL
# XCHECK_RTL_DIR takes the RTL from another folder, with the package first.
XCHECK_RTL_DIR ?=
XCHECK_RTL = $(if $(XCHECK_RTL_DIR),$(XCHECK_RTL_DIR)/tsp_pkg.sv \
                 $(filter-out %/tsp_pkg.sv,$(sort $(wildcard $(XCHECK_RTL_DIR)/*.sv))),$(TOP_RTL))

xcheck: $(XCHECK_RTL) tests/cases/reset_xcheck_tb.sv
	env SIMULATE_LIST='$(SIMULATE_LIST)' CELL_MODELS='$(CELL_MODELS)' scripts/reset_xcheck.sh $(CHECKS)/xcheck $(XCHECK_RTL)

# Equivalence of the routed top
# The partitions are compared at their pins, as cells of their timing view.
TOP_ONLY_RTL = $(filter-out rtl/quarter_%.sv rtl/tsp_quarter.sv,$(TOP_RTL))

equiv-final-top: SYNTH_MACRO_LIBS = $(TOP_MACRO_LIBS)
equiv-final-top: $(TSP_FINAL).odb
	$(call prove_layout,$(CHECKS)/equiv_final_top,$(TSP_FINAL).v,tsp,clk reg_clk,$(TOP_ONLY_RTL),$(SYNTH_DIR)/top/stages)

.PHONY: equiv-final-top

# Scan shift through the routed top and its four partitions
# Chains 0 to 39 pass through the partitions, ten each, and 40 to 55 are the top's own.
SCAN_TOP_NETLIST ?= $(TSP_FINAL).v
SCAN_TOP_CHAINS ?= $(TSP)/place/chains.txt
SRAM_MODELS = tb/macros/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/macros/sky130_sram_1kbyte_1rw1r_32x256_8.v

scan-top-sim: $(TSP_FINAL).odb $(QUARTER_FINAL).odb
	python3 scripts/scan_shift.py --netlist $(SCAN_TOP_NETLIST) --top tsp \
	    $(foreach offset,0 10 20 30,--chains $(SCAN_QUARTER_CHAINS)+$(offset)) --chains $(SCAN_TOP_CHAINS) \
	    --blocks $(QUARTER_FINAL).v --out $(CHECKS)/scan_top \
	    --models $(CELL_MODELS) $(SRAM_MODELS) --define FUNCTIONAL --define 'UNIT_DELAY=#1' \
	    --hold scan_en=1 --hold rst_n=1 --hold reg_rst_n=1 --simulator '$(SIMULATE_NETLIST_LIST)'

.PHONY: scan-top-sim

# Partition layout of release 2.2, shown unchanged
# The digest file was written by scripts/layout_digest.py take from the partition of a build
# that its header names; the digests leave out the dates. The partition signed off against
# release 1.2's budgets, and placed in the top, must be release 2.2's. Release 1.0's digests
# stay in tests/cases/layout_digests_1_0.txt for the commits of releases 1.2 to 2.1.
LAYOUT_DIGESTS = tests/cases/layout_digests_2_2.txt
LAYOUT_FILES = quarter_def=$(QUARTER_FINAL).def quarter_gds=$(QUARTER_FINAL).gds
LAYOUT_BAD_DIR = $(CHECKS)/layout_digest_bad

layout-digest: $(QUARTER_FINAL).gds
	python3 scripts/layout_digest.py check --digests $(LAYOUT_DIGESTS) $(LAYOUT_FILES)

# The comparison must fail on the partition with one cell moved by one site,
# in the DEF and in the GDS, and for that reason alone.
# $(call digest_must_fail,NAME,FILE)
define digest_must_fail
status=0; python3 scripts/layout_digest.py check --digests $(LAYOUT_DIGESTS) $1=$2 > $2.out 2>&1 || status=$$?; \
if [ $$status -eq 1 ] && grep -q "^layout digest: FAIL $1 .* differs" $2.out; then \
    echo "layout-digest-bad: $1 with a moved cell failed as it must"; \
else \
    blind=1; echo "layout-digest-bad: $1 with a moved cell gave exit $$status, see $2.out"; \
fi;
endef

layout-digest-bad: $(QUARTER_FINAL).gds
	@rm -rf $(LAYOUT_BAD_DIR); mkdir -p $(LAYOUT_BAD_DIR)
	@blind=0; \
	python3 scripts/layout_digest.py move-def $(QUARTER_FINAL).def $(LAYOUT_BAD_DIR)/moved.def || blind=1; \
	python3 scripts/layout_digest.py move-gds $(QUARTER_FINAL).gds $(LAYOUT_BAD_DIR)/moved.gds || blind=1; \
	$(call digest_must_fail,quarter_def,$(LAYOUT_BAD_DIR)/moved.def) \
	$(call digest_must_fail,quarter_gds,$(LAYOUT_BAD_DIR)/moved.gds) \
	exit $$blind

.PHONY: layout-digest layout-digest-bad

# Wrap-around of the layer counters
# A count of 2^32 stubs is out of reach of a bench run, so this bench starts a counter near its
# top by a force inside the RTL and reads the wrap through the register port. WRAP_RTL_DIR takes
# the RTL files of design.json from another folder.
WRAP_DIR = $(CHECKS)/wrap
WRAP_RTL_DIR ?= rtl
WRAP_BENCH = tests/cases/layer_counters_wrap_tb.sv
DESIGN_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
WRAP_FILES = $(CELL_MODELS) $(SRAM_MODELS) $(patsubst rtl/%,$(WRAP_RTL_DIR)/%,$(DESIGN_RTL)) $(WRAP_BENCH)

wrap-sim: $(patsubst rtl/%,$(WRAP_RTL_DIR)/%,$(DESIGN_RTL)) $(WRAP_BENCH)
	@rm -rf $(WRAP_DIR); mkdir -p $(WRAP_DIR)
	@echo "wrap-sim: building the wrap bench on $(WRAP_RTL_DIR), log in $(WRAP_DIR)/build.log"
	@$(VERILATE) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	    --top-module layer_counters_wrap_tb --Mdir $(WRAP_DIR)/obj -o layer_counters_wrap_tb -j $(THREADS) \
	    $(WRAP_FILES) > $(WRAP_DIR)/build.log 2>&1 || { tail -20 $(WRAP_DIR)/build.log; echo "wrap-sim: the bench did not build"; exit 1; }
	@echo "wrap-sim: running, log in $(WRAP_DIR)/run.log"
	@$(WRAP_DIR)/obj/layer_counters_wrap_tb +period_ns=8.91 > $(WRAP_DIR)/run.log 2>&1 \
	    || { tail -20 $(WRAP_DIR)/run.log; echo "wrap-sim: the bench stopped with an error"; exit 1; }
	@! grep -q "BENCH FAIL" $(WRAP_DIR)/run.log || { grep -m 5 "FAIL" $(WRAP_DIR)/run.log; echo "wrap-sim: BENCH FAIL"; exit 1; }
	@grep -qx "BENCH PASS" $(WRAP_DIR)/run.log || { tail -5 $(WRAP_DIR)/run.log; echo "wrap-sim: no BENCH PASS"; exit 1; }
	@echo "wrap-sim: BENCH PASS, $$(grep -c "" $(WRAP_DIR)/run.log) lines of output"

# The wrap bench on a copy of rtl/ whose counters saturate, where it must fail
# The counter statement is found by its text, which must stand on exactly one line of rtl/.
WRAP_BAD_DIR = $(WRAP_DIR)_saturating
WRAP_COUNTER = layer_stubs[layer] <= layer_stubs[layer] + 32'(layer_accept[layer]);
WRAP_SATURATING = layer_stubs[layer] <= (&layer_stubs[layer]) ? layer_stubs[layer] : layer_stubs[layer] + 32'(layer_accept[layer]);

wrap-sim-bad: $(DESIGN_RTL) $(WRAP_BENCH) scripts/mutate_rtl.py
	@rm -rf $(WRAP_BAD_DIR); mkdir -p $(WRAP_BAD_DIR)
	@cp -r rtl $(WRAP_BAD_DIR)/rtl
	@places=$$(grep -HnF "$(WRAP_COUNTER)" rtl/*.sv | cut -d: -f1,2); \
	if [ $$(echo "$$places" | grep -c .) -ne 1 ]; then \
	    echo "wrap-sim-bad: FAIL the counter statement stands on $$(echo "$$places" | grep -c .) lines of rtl/, not one"; exit 1; \
	fi; \
	python3 scripts/mutate_rtl.py $${places%%:*} --line $${places##*:} --old "$(WRAP_COUNTER)" --new "$(WRAP_SATURATING)" \
	    -o $(WRAP_BAD_DIR)/$${places%%:*} || exit 1
	@echo "wrap-sim-bad: running the wrap bench on the copy, log in $(WRAP_BAD_DIR)/make.log"
	@if $(MAKE) wrap-sim WRAP_RTL_DIR=$(WRAP_BAD_DIR)/rtl WRAP_DIR=$(WRAP_BAD_DIR)/run > $(WRAP_BAD_DIR)/make.log 2>&1; then \
	    echo "wrap-sim-bad: FAIL the wrap bench passes saturating counters"; exit 1; \
	elif grep -q "BENCH FAIL" $(WRAP_BAD_DIR)/run/run.log; then \
	    grep -m 3 "FAIL" $(WRAP_BAD_DIR)/run/run.log; \
	    echo "wrap-sim-bad: the wrap bench fails on saturating counters, as it must"; \
	else \
	    tail -5 $(WRAP_BAD_DIR)/make.log; echo "wrap-sim-bad: FAIL the bench stopped without BENCH FAIL"; exit 1; \
	fi

# The wrap bench on a copy with the survivor of the sign-off draw in the counters, where it must fail
# The draw's survivor holds bit 27 of layer 7's count at 0 at the adder's input, which the design's
# bench, with its few hundred stubs a layer, cannot reach.
WRAP_SURVIVOR_DIR = $(BUILD)/checks/wrap_survivor
WRAP_SURVIVOR = layer_stubs[layer] <= ((layer == 7) ? (layer_stubs[layer] & ~32'h0800_0000) : layer_stubs[layer]) + 32'(layer_accept[layer]);

wrap-sim-survivor: $(DESIGN_RTL) $(WRAP_BENCH) scripts/mutate_rtl.py
	@rm -rf $(WRAP_SURVIVOR_DIR); mkdir -p $(WRAP_SURVIVOR_DIR)
	@cp -r rtl $(WRAP_SURVIVOR_DIR)/rtl
	@places=$$(grep -HnF "$(WRAP_COUNTER)" rtl/*.sv | cut -d: -f1,2); \
	if [ $$(echo "$$places" | grep -c .) -ne 1 ]; then \
	    echo "wrap-sim-survivor: FAIL the counter statement stands on $$(echo "$$places" | grep -c .) lines of rtl/, not one"; exit 1; \
	fi; \
	python3 scripts/mutate_rtl.py $${places%%:*} --line $${places##*:} --old "$(WRAP_COUNTER)" --new "$(WRAP_SURVIVOR)" \
	    -o $(WRAP_SURVIVOR_DIR)/$${places%%:*} || exit 1
	@echo "wrap-sim-survivor: running the wrap bench on the copy, log in $(WRAP_SURVIVOR_DIR)/make.log"
	@if $(MAKE) wrap-sim WRAP_RTL_DIR=$(WRAP_SURVIVOR_DIR)/rtl WRAP_DIR=$(WRAP_SURVIVOR_DIR)/run > $(WRAP_SURVIVOR_DIR)/make.log 2>&1; then \
	    echo "wrap-sim-survivor: FAIL the wrap bench passes the survivor"; exit 1; \
	elif grep -q "BENCH FAIL" $(WRAP_SURVIVOR_DIR)/run/run.log; then \
	    grep -m 3 "FAIL" $(WRAP_SURVIVOR_DIR)/run/run.log; \
	    echo "wrap-sim-survivor: the wrap bench fails on the survivor, as it must"; \
	else \
	    tail -5 $(WRAP_SURVIVOR_DIR)/make.log; echo "wrap-sim-survivor: FAIL the bench stopped without BENCH FAIL"; exit 1; \
	fi

.PHONY: wrap-sim-survivor

.PHONY: wrap-sim wrap-sim-bad
