# Release 1.1: the layer counters, a functional ECO on the routed top of release 1.0
# The frozen sources stay as they are. make applies the patches of eco/layer_counters
# to copies of rtl/ and tb/ under $(ECO_DIR), and the ECO's stages start from the
# final database of release 1.0.

ECO_NAME = layer_counters
# Release 1.0's top, where the ECO starts. It is named apart from $(TSP), which the ECO's checks set
# to the ECO's own folder in their sub-makes, so that the insertion never reads the ECO's own result.
ECO_BASE := $(BUILD)/tsp
ECO_SRC = eco/$(ECO_NAME)
ECO_DIR = $(BUILD)/eco/$(ECO_NAME)
ECO_PATCHES = $(ECO_SRC)/rtl.patch $(wildcard $(ECO_SRC)/tb.patch)
ECO_RTL_FILES = $(addprefix $(ECO_DIR)/,$(RTL_FILES))

# Patched copies of the sources
# The copy is made again whenever a source or a patch changes its content, and a patch
# that does not apply cleanly stops the build.
$(ECO_DIR)/sources.sha: $(RTL_FILES) $(wildcard tb/*.sv tb/macros/*.v) $(ECO_PATCHES) FORCE
	$(call stamp,ECO_PATCHES)

$(ECO_DIR)/rtl/tsp.sv: $(ECO_DIR)/sources.sha
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	mkdir -p $(ECO_DIR)
	cp -r rtl tb $(ECO_DIR)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -d $(ECO_DIR) --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	touch $@

eco-sources: $(ECO_DIR)/rtl/tsp.sv

.PHONY: eco-sources

# Synthesis of the patched top, which the ECO's netlist must equal
ECO_RTL = $(ECO_DIR)/rtl/tsp_pkg.sv $(filter-out $(ECO_DIR)/rtl/tsp_pkg.sv,$(ECO_RTL_FILES))
ECO_SYNTH = $(ECO_DIR)/synth

$(filter-out $(ECO_DIR)/rtl/tsp.sv,$(ECO_RTL_FILES)): $(ECO_DIR)/rtl/tsp.sv

$(ECO_SYNTH)/inputs.sha: $(ECO_DIR)/rtl/tsp.sv tools/synth.tcl $(TOP_FUNC_SDC) $(TOP_MACRO_LIBS) FORCE
	$(call stamp,SLOW_LIB TECH_LEF SC_LEF SYNTH_DONT_USE)

$(ECO_SYNTH)/tsp.v: $(ECO_SYNTH)/inputs.sha
	$(call logged,$(@D)/synth.log,synth-eco-top,env SYNTH_TOP=tsp SYNTH_OUT=$(@D) \
	    SYNTH_RTL="$(ECO_RTL)" SYNTH_SDC=$(TOP_FUNC_SDC) SYNTH_BLACKBOX=tsp_quarter \
	    SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" $(SYNTHESIS))
	@grep -E "^(cells|registers|area)" $(@D)/results.txt

# Synthesis of the inserted logic alone
ECO_INSERT = $(ECO_DIR)/insert_synth

$(ECO_INSERT)/inputs.sha: $(ECO_SRC)/insert.sv $(ECO_SRC)/insert.sdc tools/synth.tcl FORCE
	$(call stamp,SLOW_LIB TECH_LEF SC_LEF SYNTH_DONT_USE)

$(ECO_INSERT)/layer_counters_insert.v: $(ECO_INSERT)/inputs.sha
	$(call logged,$(@D)/synth.log,synth-eco-insert,env SYNTH_TOP=layer_counters_insert SYNTH_OUT=$(@D) \
	    SYNTH_RTL=$(ECO_SRC)/insert.sv SYNTH_SDC=$(ECO_SRC)/insert.sdc SYNTH_BLACKBOX= SYNTH_MACRO_LIBS= $(SYNTHESIS))
	@grep -E "^(cells|registers|area)" $(@D)/results.txt

# Cells and connections of the inserted logic, named as in the patched top
$(ECO_DIR)/insert_cells.tsv: $(ECO_INSERT)/layer_counters_insert.v $(ECO_SRC)/connections.tsv $(ECO_SYNTH)/tsp.v flow/eco_netlist.py
	python3 flow/eco_netlist.py $< $(ECO_SRC)/connections.tsv $(ECO_SYNTH)/tsp.v -o $@

synth-eco: $(ECO_SYNTH)/tsp.v $(ECO_DIR)/insert_cells.tsv

# Insertion into the final database of release 1.0, with repair and global routes
$(ECO_DIR)/insert/inputs.sha: $(ECO_BASE)/final/tsp.odb $(ECO_DIR)/insert_cells.tsv flow/tsp_counters_insert.tcl flow/scan.tcl \
                              flow/settings.tcl $(TSP_LOAD) $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) FORCE
	$(call stamp,TECH_LEF SC_LEF SLOW_LIB DONT_USE)

$(ECO_DIR)/insert/insert.odb: $(ECO_DIR)/insert/inputs.sha flow/eco_special_def.py
	python3 flow/eco_special_def.py blockages --def $(ECO_BASE)/final/tsp.def --tech-lef $(TECH_LEF) --out $(@D)/met5_wires.txt
	$(call logged,$(@D)/insert.log,insert-eco,env $(tsp_ENV) STAGE_DIR=$(@D) STAGE_INPUT=$(ECO_BASE)/final/tsp.odb \
	    ECO_CELLS=$(ECO_DIR)/insert_cells.tsv ECO_BLOCKAGES=$(@D)/met5_wires.txt FUNC_SDC=$(TOP_FUNC_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC) \
	    $(LAYOUT) flow/tsp_counters_insert.tcl)
	@sed 's/^/insert-eco: /' $(@D)/insert.txt

insert-eco: $(ECO_DIR)/insert/insert.odb

.PHONY: synth-eco insert-eco

# Detailed routing of the changed nets, with antenna repair
$(ECO_DIR)/route/inputs.sha: $(ECO_DIR)/insert/insert.odb flow/tsp_counters_route.tcl flow/tsp_counters_scratch.tcl flow/def_to_db.tcl \
                             flow/eco_special_def.py flow/settings.tcl $(TSP_LOAD) \
                             $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) FORCE
	$(call stamp,TECH_LEF SC_LEF SLOW_LIB DONT_USE)

# The changed nets are routed in a session of their own, with the nets on met5 held as special
# wiring, and spliced back. The repair on the routed wires then changes some new nets, which a
# second session routes the same way, and a second repair and a third session mend what the
# global router's own antenna repair added in the second.
# $(call eco_route_pass,DEF,NETS,PASS)
define eco_route_pass
	python3 flow/eco_special_def.py hold --def $1 --nets $2 --frozen $(ECO_DIR)/insert/met5_wires.txt.nets \
	    --tech-lef $(TECH_LEF) --out $(@D)/scratch.def
	$(call logged,$(@D)/scratch_$3.log,route-eco-scratch-$3,env $(tsp_ENV) STAGE_DIR=$(@D) SCRATCH_DEF=$(@D)/scratch.def \
	    ECO_OLD_CELLS=$(ECO_DIR)/insert/old_cells.txt SCRATCH_LOG=$(@D)/scratch_$3.log \
	    $(LAYOUT) flow/tsp_counters_scratch.tcl)
	python3 flow/eco_special_def.py splice --def $1 --routed $(@D)/scratch_routed.def \
	    --held $(@D)/scratch.def.held --out $(@D)/spliced.def
	$(call logged,$(@D)/spliced_$3.log,route-eco-load-$3,env $(tsp_ENV) DEF_FILE=$(@D)/spliced.def DB_FILE=$(@D)/spliced.odb \
	    $(LAYOUT) flow/def_to_db.tcl)
endef

# Release 1.0's own ECO stage gives the hold cells that the ECO's count starts from. The ECO's
# checks run sub-makes with $(TSP) set to the ECO's folder, in which that stage has no inputs, so
# the dependency stands only in the main make.
ifeq ($(TSP),$(ECO_BASE))
$(ECO_DIR)/route/eco.odb: $(ECO_BASE)/eco/eco.odb
endif

$(ECO_DIR)/route/eco.odb: $(ECO_DIR)/route/inputs.sha
	@mkdir -p $(@D)
	$(call eco_route_pass,$(ECO_DIR)/insert/insert.def,$(ECO_DIR)/insert/routed_nets.txt,1)
	$(call logged,$(@D)/repair.log,route-eco-repair,env $(tsp_ENV) STAGE_DIR=$(@D) STAGE_INPUT=$(@D)/spliced.odb \
	    ECO_REPAIR=1 FUNC_SDC=$(TOP_FUNC_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC) $(LAYOUT) flow/tsp_counters_route.tcl)
	$(call eco_route_pass,$(@D)/repaired.def,$(@D)/repaired_nets.txt,2)
	mv $(@D)/repair.txt $(@D)/repair_1.txt
	$(call logged,$(@D)/repair_2.log,route-eco-repair-2,env $(tsp_ENV) STAGE_DIR=$(@D) STAGE_INPUT=$(@D)/spliced.odb \
	    ECO_REPAIR=1 FUNC_SDC=$(TOP_FUNC_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC) $(LAYOUT) flow/tsp_counters_route.tcl)
	$(call eco_route_pass,$(@D)/repaired.def,$(@D)/repaired_nets.txt,3)
	mv $(@D)/repair.txt $(@D)/repair_2.txt
	awk '/^cells/ {cells += $$2; area += $$3} /^nets/ {nets += $$2} END {printf "cells %d, %.1f um2\nnets %d\n", cells, area, nets}' \
	    $(@D)/repair_1.txt $(@D)/repair_2.txt > $(@D)/repair.txt
	$(call logged,$(@D)/route.log,route-eco,env $(tsp_ENV) STAGE_DIR=$(@D) STAGE_INPUT=$(@D)/spliced.odb \
	    FUNC_SDC=$(TOP_FUNC_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC) $(LAYOUT) flow/tsp_counters_route.tcl)
	@sed 's/^/route-eco: /' $(@D)/repair.txt $(@D)/route.txt

route-eco: $(ECO_DIR)/route/eco.odb

# Final database of the ECO, with fillers, as sign-off reads it
ECO_FINAL = $(ECO_DIR)/final/tsp

$(ECO_DIR)/final/inputs.sha: $(ECO_DIR)/route/eco.odb flow/tsp_final.tcl flow/final_checks.tcl flow/settings.tcl $(TSP_LOAD) FORCE
	$(call stamp,TECH_LEF SC_LEF SLOW_LIB)

$(ECO_FINAL).odb: $(ECO_DIR)/final/inputs.sha
	$(call logged,$(@D)/final.log,final-eco,env $(tsp_ENV) STAGE_DIR=$(@D) STAGE_INPUT=$(ECO_DIR)/route/eco.odb \
	    $(LAYOUT) flow/tsp_final.tcl)

$(ECO_FINAL).def $(ECO_FINAL).v: $(ECO_FINAL).odb

# Timing of the ECO in each mode and corner, on extracted wires
$(ECO_DIR)/final/%.summary: $(ECO_FINAL).odb flow/tsp_routed_timing.tcl flow/tsp_clock_report.tcl flow/report_timing.tcl \
                            $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC)
	$(call logged,$(@D)/$*.log,timing-routed-eco-$*,env $(tsp_ENV) STAGE_DIR=$(@D) STAGE_INPUT=$(ECO_FINAL).odb \
	    MODE=$(call tsp_mode,$*) CORNER=$(call tsp_corner,$*) MODE_SDC=constraints/tsp_$(call tsp_mode,$*).sdc \
	    CORNER_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(call tsp_corner,$*).lib RC_RULES_DIR=$(RC_RULES_DIR) \
	    $(LAYOUT) flow/tsp_routed_timing.tcl)

final-eco: $(foreach run,$(TSP_ROUTED_TIMING),$(ECO_DIR)/final/$(run).summary)
	@for run in $(TSP_ROUTED_TIMING); do echo "$$run:"; sed 's/^/    /' $(ECO_DIR)/final/$$run.summary; \
	    echo "    limit violations $$(cat $(ECO_DIR)/final/$$run.limits.rpt $(ECO_DIR)/final/$$run.held_limits.rpt | grep -c VIOLATED)"; done
	@sed 's/^/insert: /' $(ECO_DIR)/insert/insert.txt
	@sed 's/^/route: /' $(ECO_DIR)/route/route.txt
	@sed 's/^/final: /' $(ECO_DIR)/final/layout.txt
	@awk '$$NF < 0 {print "final-eco: negative slack in " FILENAME; failed = 1} END {exit failed}' \
	    $(foreach run,$(TSP_ROUTED_TIMING),$(ECO_DIR)/final/$(run).summary)
	@status=0; grep -q VIOLATED $(foreach run,$(TSP_ROUTED_TIMING),$(ECO_DIR)/final/$(run).limits.rpt \
	    $(ECO_DIR)/final/$(run).held_limits.rpt) || status=$$?; \
	    [ $$status -eq 1 ] || { echo "final-eco: slew, capacitance or fanout violations, or a report is missing"; exit 1; }
	@awk '$$2 != 0 {print "final-eco: routing " $$1 " is " $$2; failed = 1} END {exit failed}' $(ECO_DIR)/route/route.txt
	@! grep -HE "WARNING STA-[0-9]+\].*(not found|does nothing|is empty)" $(foreach run,$(TSP_ROUTED_TIMING),$(ECO_DIR)/final/$(run).log) \
	    || { echo "final-eco: a constraint matches nothing"; exit 1; }

# GDS of the ECO, with the SRAMs' and the partition's layouts
$(ECO_FINAL).gds: $(ECO_FINAL).def flow/gds_merge.py $(QUARTER_FINAL).gds
	$(call logged,$(@D)/gds.log,gds-eco,klayout -zz -r flow/gds_merge.py -rd def_file=$(ECO_FINAL).def \
	    -rd lef_files="$(abspath $(TECH_LEF) $(SC_LEF) $(TSP_MACRO_LEFS))" -rd gds_files="$(abspath $(TSP_GDS_FILES))" \
	    -rd tech_file=$(PLATFORM_DIR)/sky130hd.lyt -rd out_file=$@ -rd copy_pins=1)

gds-eco: $(ECO_FINAL).gds

# The ECO stage: release 1.0's database with the layer counters, routed, timed and streamed
eco-tsp: gds-eco final-eco

.PHONY: route-eco final-eco gds-eco eco-tsp

# Project checks of the ECO database
ECO_CHECKS = $(ECO_DIR)/checks
ECO_TOP_ONLY_RTL = $(filter-out %/tsp_quarter.sv,$(filter-out $(ECO_DIR)/rtl/quarter_%,$(ECO_RTL)))
ECO_VIEWS = $(patsubst $(TSP_VIEWS_DIR)/%,$(ECO_DIR)/views/%,$(TSP_VIEWS))
ECO_OLD = -o $(ECO_FINAL).odb -o $(ECO_FINAL).gds -o $(ECO_DIR)/final/inputs.sha -o $(ECO_DIR)/route/eco.odb -o $(ECO_DIR)/insert/insert.odb -o $(ECO_BASE)/eco/eco.odb

# Floorplan and scan targets of the final ECO layout
check-eco: $(ECO_FINAL).odb
	env CHECK_LEVEL=top CHECK_START_DEF=$(ECO_BASE)/floorplan/floorplan.def CHECK_DEF=$(ECO_FINAL).def \
	    CHECK_LEFS="$(TSP_MACRO_LEFS)" openroad -exit -no_init scripts/check_floorplan.tcl

# Equivalence of the routed ECO netlist with the patched RTL
equiv-final-eco: SYNTH_MACRO_LIBS = $(TOP_MACRO_LIBS)
equiv-final-eco: $(ECO_FINAL).odb $(ECO_SYNTH)/tsp.v
	$(call prove_layout,$(ECO_CHECKS)/equiv_final,$(ECO_FINAL).v,tsp,clk reg_clk,$(ECO_TOP_ONLY_RTL),$(ECO_SYNTH)/stages)

# Scan shift through every chain of the ECO top and its four partitions
scan-eco-sim: $(ECO_FINAL).odb
	$(MAKE) -o $(TSP_FINAL).odb scan-top-sim SCAN_TOP_NETLIST=$(ECO_FINAL).v SCAN_TOP_CHAINS=$(ECO_DIR)/insert/chains.txt \
	    CHECKS=$(ECO_CHECKS)

# Four-state reset check of the patched RTL
xcheck-eco: $(ECO_DIR)/rtl/tsp.sv
	$(MAKE) xcheck XCHECK_RTL_DIR=$(ECO_DIR)/rtl CHECKS=$(ECO_CHECKS)

# Flat timing of the ECO top with the four partitions
flat-timing-eco: $(foreach run,$(TSP_ROUTED_TIMING),$(ECO_DIR)/final/$(run).summary)
	$(MAKE) flat-timing FLAT_TOP_NETLIST=$(ECO_FINAL).v FLAT_TOP_SPEF_PREFIX=$(ECO_DIR)/final/tsp_ \
	    FLAT_TIMING_DIR=$(ECO_CHECKS)/flat_timing

# Static drop of the ECO top at the typical corner
ir-eco: $(ECO_FINAL).odb
	$(MAKE) $(ECO_OLD) ir-tsp TSP=$(ECO_DIR)

# Targets of the ECO top across both levels
# The budget check on release 1.1's top must fail with release 1.0's budgets
budget-check-old-eco:
	$(MAKE) budget-check-old FLAT_TIMING_DIR=$(ECO_CHECKS)/flat_timing

targets-eco: ir-eco flat-timing-eco
	$(MAKE) -o $(TSP)/ir/VDD.voltage.csv targets TOP_FINAL_DEF=$(ECO_FINAL).def TOP_LAYOUT_REPORT=$(ECO_DIR)/final/layout.txt \
	    TOP_IR_DIR=$(ECO_DIR)/ir TOP_CHAINS_REPORT=$(ECO_DIR)/insert/chains.txt FLAT_TIMING_DIR=$(ECO_CHECKS)/flat_timing \
	    TARGETS_DIR=$(ECO_CHECKS)/targets

# Hand-off views of release 1.1, built from the ECO database as those of release 1.0
views-eco: $(foreach run,$(TSP_ROUTED_TIMING),$(ECO_DIR)/final/$(run).summary) $(ECO_FINAL).gds
	$(MAKE) $(ECO_OLD) TSP=$(ECO_DIR) $(ECO_VIEWS)
	@ls $(ECO_DIR)/views

# Read-back of the views of release 1.1
# The ECO keeps met5 and the pins, so its abstract must hold the lines of release 1.0's: the same
# text before the pins, every pin line for line, and the same obstructions. Only the order of the
# pins may differ, since the ECO's database is read back from DEF, which lists the supply pins
# first. The comparison must also fail on an abstract with one pin moved.
views-check-eco: views-eco views-tsp
	$(MAKE) $(ECO_OLD) -o views-tsp TSP=$(ECO_DIR) VIEWS_CHECK_DIR=$(ECO_CHECKS)/views views-check
	@mkdir -p $(ECO_CHECKS)/views
	$(VIEWS_PYTHON) scripts/views_check.py lef-same --lef $(ECO_DIR)/views/tsp.lef --reference $(TSP_VIEWS_DIR)/tsp.lef
	@$(VIEWS_PYTHON) scripts/views_check.py bad --keepout-size 200 --keepout-centre 0.6 0.4 --kind lef-pin-moved \
	    --name trk_valid --input $(ECO_DIR)/views/tsp.lef --output $(ECO_CHECKS)/views/pin_moved.lef
	@if $(VIEWS_PYTHON) scripts/views_check.py lef-same --lef $(ECO_CHECKS)/views/pin_moved.lef \
	    --reference $(TSP_VIEWS_DIR)/tsp.lef; then \
	    echo "views-check-eco: FAIL the comparison passes an abstract with a moved pin"; exit 1; \
	else \
	    echo "views-check-eco: the comparison fails on an abstract with a moved pin, as it must"; \
	fi
	@echo "views-check-eco: passed"

.PHONY: check-eco equiv-final-eco scan-eco-sim xcheck-eco flat-timing-eco budget-check-old-eco ir-eco targets-eco views-eco views-check-eco

# Global-route baseline: the nets that the ECO routes again, routed again on release 1.0 alone
congestion-eco: $(ECO_DIR)/insert/insert.odb
	$(call logged,$(ECO_DIR)/congestion/congestion.log,congestion-eco,env $(tsp_ENV) STAGE_DIR=$(ECO_DIR)/congestion \
	    STAGE_INPUT=$(ECO_BASE)/final/tsp.odb ECO_REROUTED=$(ECO_DIR)/insert/rerouted_nets.txt $(LAYOUT) flow/tsp_counters_congestion.tcl)
	@grep "^congestion:" $(ECO_DIR)/congestion/congestion.log

.PHONY: congestion-eco

# Wrap-around of the layer counters
# A count of 2^32 stubs is out of reach of a bench run, so this bench starts a counter near its
# top by a force inside the RTL and reads the wrap through the register port. It fails on an RTL
# whose counters saturate, and on one with an adder bit stuck.
ECO_WRAP_DIR = $(ECO_CHECKS)/wrap
ECO_WRAP_FILES = $(CELL_MODELS) $(ECO_DIR)/tb/macros/sky130_sram_1kbyte_1rw1r_32x256_8.v \
                 $(ECO_DIR)/tb/macros/sky130_sram_2kbyte_1rw1r_32x512_8.v \
                 $(addprefix $(ECO_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")) \
                 $(ECO_DIR)/tb/layer_counters_wrap_tb.sv

wrap-eco-sim: $(ECO_DIR)/rtl/tsp.sv
	@mkdir -p $(ECO_WRAP_DIR)
	$(VERILATE) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	    --top-module layer_counters_wrap_tb --Mdir $(ECO_WRAP_DIR)/obj -o layer_counters_wrap_tb -j $(THREADS) \
	    $(ECO_WRAP_FILES) > $(ECO_WRAP_DIR)/build.log 2>&1 || { tail -20 $(ECO_WRAP_DIR)/build.log; exit 1; }
	$(ECO_WRAP_DIR)/obj/layer_counters_wrap_tb +period_ns=8.91 > $(ECO_WRAP_DIR)/run.log 2>&1 \
	    || { tail -20 $(ECO_WRAP_DIR)/run.log; exit 1; }
	@! grep -q "BENCH FAIL" $(ECO_WRAP_DIR)/run.log || { echo "wrap-eco-sim: BENCH FAIL"; exit 1; }
	@grep -qx "BENCH PASS" $(ECO_WRAP_DIR)/run.log || { echo "wrap-eco-sim: no BENCH PASS"; exit 1; }
	@echo "wrap-eco-sim: BENCH PASS, $$(grep -c "" $(ECO_WRAP_DIR)/run.log) lines of output"

.PHONY: wrap-eco-sim

# The wrap bench on an RTL copy whose counters saturate, where it must fail
ECO_WRAP_BAD = $(ECO_WRAP_DIR)/saturating

wrap-eco-sim-bad: $(ECO_DIR)/rtl/tsp.sv
	@rm -rf $(ECO_WRAP_BAD); mkdir -p $(ECO_WRAP_BAD)
	cp -r $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_WRAP_BAD)/
	sed -i "s/layer_stubs\[layer\] <= layer_stubs\[layer\] + 32'(layer_accept\[layer\]);/layer_stubs[layer] <= (\&layer_stubs[layer]) ? layer_stubs[layer] : layer_stubs[layer] + 32'(layer_accept[layer]);/" \
	    $(ECO_WRAP_BAD)/rtl/tsp_config.sv
	@grep -q "(&layer_stubs\[layer\]) ?" $(ECO_WRAP_BAD)/rtl/tsp_config.sv || { echo "wrap-eco-sim-bad: the counter line was not found"; exit 1; }
	@if $(MAKE) -o $(ECO_WRAP_BAD)/rtl/tsp.sv wrap-eco-sim ECO_DIR=$(ECO_WRAP_BAD) ECO_WRAP_DIR=$(ECO_WRAP_BAD)/run > $(ECO_WRAP_BAD)/make.log 2>&1; then \
	    echo "wrap-eco-sim-bad: FAIL the wrap bench passes saturating counters"; exit 1; \
	elif grep -q "BENCH FAIL" $(ECO_WRAP_BAD)/run/run.log; then \
	    echo "wrap-eco-sim-bad: the wrap bench fails on saturating counters, as it must"; \
	else \
	    echo "wrap-eco-sim-bad: FAIL the bench stopped without BENCH FAIL, see $(ECO_WRAP_BAD)/make.log"; exit 1; \
	fi

.PHONY: wrap-eco-sim-bad

# The wrap bench on a copy with the sign-off draw's survivor 10, where it must fail
# The mutant holds bit 27 of layer 7's count low at the adder's input. The design's bench never
# counts that far, so it survives the sign-off command's mutants check, and this bench starts the
# counter at 0xFFFF0000 in its second round.
ECO_WRAP_SURVIVOR = $(ECO_WRAP_DIR)/survivor_10
SURVIVOR_10_OLD = <= layer_stubs[layer] +
SURVIVOR_10_NEW = <= ((layer == 7) ? (layer_stubs[layer] & ~32'h0800_0000) : layer_stubs[layer]) +

wrap-eco-sim-survivor: $(ECO_DIR)/rtl/tsp.sv scripts/mutate_rtl.py
	@rm -rf $(ECO_WRAP_SURVIVOR); mkdir -p $(ECO_WRAP_SURVIVOR)
	cp -r $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_WRAP_SURVIVOR)/
	python3 scripts/mutate_rtl.py $(ECO_DIR)/rtl/tsp_config.sv --line 276 --old "$(SURVIVOR_10_OLD)" \
	    --new "$(SURVIVOR_10_NEW)" -o $(ECO_WRAP_SURVIVOR)/rtl/tsp_config.sv
	@if $(MAKE) -o $(ECO_WRAP_SURVIVOR)/rtl/tsp.sv wrap-eco-sim ECO_DIR=$(ECO_WRAP_SURVIVOR) ECO_WRAP_DIR=$(ECO_WRAP_SURVIVOR)/run > $(ECO_WRAP_SURVIVOR)/make.log 2>&1; then \
	    echo "wrap-eco-sim-survivor: FAIL the wrap bench passes survivor 10"; exit 1; \
	elif grep -q "BENCH FAIL" $(ECO_WRAP_SURVIVOR)/run/run.log; then \
	    echo "wrap-eco-sim-survivor: the wrap bench fails on survivor 10, as it must"; \
	    grep -m 3 "FAIL" $(ECO_WRAP_SURVIVOR)/run/run.log; \
	else \
	    echo "wrap-eco-sim-survivor: FAIL the bench stopped without BENCH FAIL, see $(ECO_WRAP_SURVIVOR)/make.log"; exit 1; \
	fi

.PHONY: wrap-eco-sim-survivor

# The sign-off draw's survivor 100 on the patched copy: release 1.0's decode_step mutant, which
# the patch moves from line 275 to line 293, proved equivalent by the miter of scripts/mutants.mk
ECO_DECODE_STEP_DIR = $(BUILD)/mutants/decode_step_eco
ECO_CONFIG_RTL = $(ECO_DIR)/rtl/tsp_pkg.sv $(ECO_DIR)/rtl/bit_sync.sv

miter-mutant-decode-step-eco: $(ECO_DIR)/rtl/tsp.sv scripts/mutate_rtl.py
	python3 scripts/mutate_rtl.py $(ECO_DIR)/rtl/tsp_config.sv --line 293 --old "step == 2'd0" --new "step != 2'd0" \
	    -o $(ECO_DECODE_STEP_DIR)/tsp_config.sv
	$(call prove_mutant_miter,$(ECO_DECODE_STEP_DIR),tsp_config,$(ECO_CONFIG_RTL) $(ECO_DIR)/rtl/tsp_config.sv,$(ECO_CONFIG_RTL) $(ECO_DECODE_STEP_DIR)/tsp_config.sv)

.PHONY: miter-mutant-decode-step-eco
