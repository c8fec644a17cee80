# Sector processor build

# Machine
THREADS ?= 6
BUILD ?= build
SYNTH_DIR = $(BUILD)/synth
QUARTER = $(BUILD)/quarter

# Kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
CELL_LIB_DIR ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
TECH_LEF ?= $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
SC_LEF ?= $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SLOW_CORNER = ss_100C_1v60
TYPICAL_CORNER = tt_025C_1v80
FAST_CORNER = ff_n40C_1v95
SLOW_LIB ?= $(CELL_LIB_DIR)/sky130_fd_sc_hd__$(SLOW_CORNER).lib
TYPICAL_LIB ?= $(CELL_LIB_DIR)/sky130_fd_sc_hd__$(TYPICAL_CORNER).lib
FAST_LIB ?= $(CELL_LIB_DIR)/sky130_fd_sc_hd__$(FAST_CORNER).lib
SRAM_LIBS ?= $(SRAM_DIR)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
             $(SRAM_DIR)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
SIGNOFF_SDC_DIR ?= /opt/signoff

# Cells that no step may use
DONT_USE ?= sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* \
            sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf*
# Synthesis also leaves out scan flops, since the flow swaps them in by location.
SYNTH_DONT_USE = $(DONT_USE) sky130_fd_sc_hd__sdf*

export THREADS PLATFORM_DIR TECH_LEF SC_LEF SLOW_LIB TYPICAL_LIB FAST_LIB DONT_USE SYNTH_DONT_USE SIGNOFF_SDC_DIR

# Sources
RTL_PACKAGE = rtl/tsp_pkg.sv
RTL_FILES = $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
# The partition reads only its own modules, so a change of the top alone leaves its layout as it is.
QUARTER_RTL ?= $(RTL_PACKAGE) rtl/clock_gate.sv $(sort $(wildcard rtl/quarter_*.sv)) rtl/tsp_quarter.sv
TOP_RTL ?= $(RTL_FILES)
# The partition's flow and views take release 1.2's budgets, which the routed tops need
QUARTER_FUNC_SDC = constraints/tsp_quarter_budgets.sdc
QUARTER_SHIFT_SDC = constraints/tsp_quarter_shift.sdc
TOP_FUNC_SDC = constraints/tsp_func.sdc
TOP_SHIFT_SDC = constraints/tsp_shift.sdc

include tools/tools.mk

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE all timing-quarter synth-quarter synth-top flow-quarter views-quarter picture-quarter check-quarter \
        final-quarter gds-quarter \
        early-quarter equiv-synth-quarter equiv-synth-top clean-quarter clean-synth

.DEFAULT_GOAL := all

# Targets that all builds
# Append a level's targets to FLOW_TARGETS before the rule for all at the end.
FLOW_TARGETS = flow-quarter timing-quarter views-quarter picture-quarter check-quarter

# Stamps
# A stamp holds the hash of its inputs and of the named variables, and is
# rewritten only when that hash changes, so stages redo on content, not dates.
define stamp
	@mkdir -p $(@D)
	@{ $(foreach var,$1,echo '$(var)=$($(var))';) sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# Run a step with its log and record its time
# $(call logged,LOG,NAME,COMMAND)
define logged
	@mkdir -p $(dir $1)
	@echo "$2: started, log in $1"
	@start=$$(date +%s); \
	if $3 > $1 2>&1; then \
	    echo "$2: done in $$(( $$(date +%s) - start )) s" | tee -a $(dir $1)../runtimes.txt; \
	else \
	    tail -20 $1; echo "$2: failed, see $1"; exit 1; \
	fi
endef

# Synthesis of the partition
$(SYNTH_DIR)/quarter/inputs.sha: $(QUARTER_RTL) tools/synth.tcl $(QUARTER_FUNC_SDC) FORCE
	$(call stamp,SLOW_LIB TECH_LEF SC_LEF SYNTH_DONT_USE)

$(SYNTH_DIR)/quarter/tsp_quarter.v: $(SYNTH_DIR)/quarter/inputs.sha
	$(call logged,$(@D)/synth.log,synth-quarter,env SYNTH_TOP=tsp_quarter SYNTH_OUT=$(@D) \
	    SYNTH_RTL="$(QUARTER_RTL)" SYNTH_SDC=$(QUARTER_FUNC_SDC) SYNTH_BLACKBOX= SYNTH_MACRO_LIBS= $(SYNTHESIS))
	@grep -m1 -o "PHI0_BINS = [0-9]*" $(RTL_PACKAGE)
	@grep -E "^(cells|registers|area|worst slack)" $(@D)/results.txt

synth-quarter: $(SYNTH_DIR)/quarter/tsp_quarter.v

# Synthesis of the top, with the partition as a hardened block
TOP_MACRO_LIBS = $(SRAM_LIBS) $(QUARTER)/views/tsp_quarter_$(SLOW_CORNER).lib

$(SYNTH_DIR)/top/inputs.sha: $(TOP_RTL) tools/synth.tcl $(TOP_FUNC_SDC) $(TOP_MACRO_LIBS) FORCE
	$(call stamp,SLOW_LIB TECH_LEF SC_LEF SYNTH_DONT_USE)

$(SYNTH_DIR)/top/tsp.v: $(SYNTH_DIR)/top/inputs.sha
	$(call logged,$(@D)/synth.log,synth-top,env SYNTH_TOP=tsp SYNTH_OUT=$(@D) \
	    SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=$(TOP_FUNC_SDC) SYNTH_BLACKBOX=tsp_quarter \
	    SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" $(SYNTHESIS))
	@grep -E "^(cells|registers|area|worst slack)" $(@D)/results.txt

synth-top: $(SYNTH_DIR)/top/tsp.v

# Equivalence of the synthesized netlists
equiv-synth-quarter: $(SYNTH_DIR)/quarter/tsp_quarter.v
	$(call prove_synthesis,$(SYNTH_DIR)/quarter,tsp_quarter,clk)

equiv-synth-top: SYNTH_MACRO_LIBS = $(TOP_MACRO_LIBS)
equiv-synth-top: $(SYNTH_DIR)/top/tsp.v
	$(call prove_synthesis,$(SYNTH_DIR)/top,tsp,clk reg_clk)

# Layout stages
# $(call layout_stage,LEVEL,STAGE,INPUT,SCRIPT,MORE_INPUTS) makes the target
# STAGE-LEVEL, which runs SCRIPT on INPUT and leaves STAGE.odb and STAGE.def in
# $(BUILD)/LEVEL/STAGE. The script finds STAGE_DIR, STAGE_INPUT, NETLIST,
# FUNC_SDC and SHIFT_SDC in its environment, from the variables LEVEL_NETLIST,
# LEVEL_FUNC_SDC and LEVEL_SHIFT_SDC, and any further NAME=VALUE words of
# LEVEL_ENV. MORE_INPUTS are files whose content also reruns the stage.
define layout_stage
$(BUILD)/$1/$2/inputs.sha: $3 $4 $5 flow/settings.tcl FORCE
	$$(call stamp,TECH_LEF SC_LEF SLOW_LIB DONT_USE)

$(BUILD)/$1/$2/$2.odb: $(BUILD)/$1/$2/inputs.sha
	$$(call logged,$$(@D)/$2.log,$2-$1,env STAGE_DIR=$$(@D) STAGE_INPUT=$3 \
	    NETLIST=$$($1_NETLIST) FUNC_SDC=$$($1_FUNC_SDC) SHIFT_SDC=$$($1_SHIFT_SDC) $$($1_ENV) $$(LAYOUT) $4)

$2-$1: $(BUILD)/$1/$2/$2.odb
.PHONY: $2-$1
endef

quarter_NETLIST = $(SYNTH_DIR)/quarter/tsp_quarter.v
quarter_FUNC_SDC = $(QUARTER_FUNC_SDC)
quarter_SHIFT_SDC = $(QUARTER_SHIFT_SDC)
QUARTER_SDC = $(QUARTER_FUNC_SDC) $(QUARTER_SHIFT_SDC)

$(eval $(call layout_stage,quarter,floorplan,$(quarter_NETLIST),flow/quarter_floorplan.tcl,$(QUARTER_SDC)))
$(eval $(call layout_stage,quarter,pdn,$(QUARTER)/floorplan/floorplan.odb,flow/quarter_pdn.tcl))
$(eval $(call layout_stage,quarter,scan,$(QUARTER)/pdn/pdn.odb,flow/quarter_scan.tcl,flow/scan.tcl))
$(eval $(call layout_stage,quarter,place,$(QUARTER)/scan/scan.odb,flow/quarter_place.tcl,$(LAYOUT_HOOKS) flow/scan.tcl flow/report_timing.tcl $(QUARTER_SDC)))
$(eval $(call layout_stage,quarter,cts,$(QUARTER)/place/place.odb,flow/quarter_cts.tcl,flow/quarter_load.tcl $(LAYOUT_HOOKS) $(QUARTER_SDC)))
$(eval $(call layout_stage,quarter,route,$(QUARTER)/cts/cts.odb,flow/quarter_route.tcl,flow/quarter_load.tcl $(LAYOUT_HOOKS) $(QUARTER_SDC)))

# Final database of the partition, with fillers, as sign-off reads it
QUARTER_FINAL = $(QUARTER)/final/tsp_quarter

$(QUARTER)/final/inputs.sha: $(QUARTER)/route/route.odb flow/quarter_final.tcl flow/final_checks.tcl flow/settings.tcl $(LAYOUT_HOOKS) FORCE
	$(call stamp,TECH_LEF SC_LEF SLOW_LIB)

$(QUARTER_FINAL).odb: $(QUARTER)/final/inputs.sha
	$(call logged,$(@D)/final.log,final-quarter,env STAGE_DIR=$(@D) STAGE_INPUT=$(QUARTER)/route/route.odb \
	    $(LAYOUT) flow/quarter_final.tcl)

$(QUARTER_FINAL).def: $(QUARTER_FINAL).odb

# Timing of the routed partition in each mode and corner, on extracted wires
RC_RULES_DIR ?= $(PDK_ROOT)/sky130A/libs.tech/openlane
QUARTER_ROUTED_TIMING = func_$(SLOW_CORNER) shift_$(SLOW_CORNER) func_$(FAST_CORNER) shift_$(FAST_CORNER)

$(QUARTER)/final/%.summary: $(QUARTER_FINAL).odb flow/quarter_routed_timing.tcl flow/quarter_clock_report.tcl flow/settings.tcl \
                            flow/report_timing.tcl $(QUARTER_SDC)
	$(call logged,$(@D)/$*.log,timing-routed-quarter-$*,env STAGE_DIR=$(@D) STAGE_INPUT=$(QUARTER_FINAL).odb \
	    MODE=$(word 1,$(subst _, ,$*)) CORNER=$(patsubst $(word 1,$(subst _, ,$*))_%,%,$*) \
	    MODE_SDC=constraints/tsp_quarter_$(word 1,$(subst _, ,$*)).sdc \
	    CORNER_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(patsubst $(word 1,$(subst _, ,$*))_%,%,$*).lib \
	    RC_RULES_DIR=$(RC_RULES_DIR) $(LAYOUT) flow/quarter_routed_timing.tcl)

final-quarter: $(foreach run,$(QUARTER_ROUTED_TIMING),$(QUARTER)/final/$(run).summary)
	@for run in $(QUARTER_ROUTED_TIMING); do echo "$$run:"; sed 's/^/    /' $(QUARTER)/final/$$run.summary; \
	    echo "    limit violations $$(cat $(QUARTER)/final/$$run.limits.rpt $(QUARTER)/final/$$run.held_limits.rpt | grep -c VIOLATED)"; done
	@grep -h "^clock report" $(QUARTER)/final/func_*.log
	@sed 's/^/route: /' $(QUARTER)/route/route.txt
	@sed 's/^/final: /' $(QUARTER)/final/layout.txt
	@awk '$$NF < 0 {print "final-quarter: negative slack in " FILENAME; failed = 1} END {exit failed}' \
	    $(foreach run,$(QUARTER_ROUTED_TIMING),$(QUARTER)/final/$(run).summary)
	@status=0; grep -q VIOLATED $(foreach run,$(QUARTER_ROUTED_TIMING),$(QUARTER)/final/$(run).limits.rpt \
	    $(QUARTER)/final/$(run).held_limits.rpt) || status=$$?; \
	    [ $$status -eq 1 ] || { echo "final-quarter: slew, capacitance or fanout violations, or a report is missing"; exit 1; }
	@awk '$$2 != 0 {print "final-quarter: routing " $$1 " is " $$2; failed = 1} END {exit failed}' $(QUARTER)/route/route.txt
	@awk '/^hold cells/ && $$6 >= 2 {print "final-quarter: hold cells take " $$6 "% of the cell area"; failed = 1} END {exit failed}' \
	    $(QUARTER)/final/layout.txt
	@! grep -HE "WARNING STA-[0-9]+\].*(not found|does nothing|is empty)" $(foreach run,$(QUARTER_ROUTED_TIMING),$(QUARTER)/final/$(run).log) \
	    || { echo "final-quarter: a constraint matches nothing"; exit 1; }

# GDS of the partition, with its pins drawn on the metal layers
$(QUARTER_FINAL).gds: $(QUARTER_FINAL).def flow/gds_merge.py
	$(call logged,$(@D)/gds.log,gds-quarter,klayout -zz -r flow/gds_merge.py -rd def_file=$(QUARTER_FINAL).def \
	    -rd lef_files="$(TECH_LEF) $(SC_LEF)" -rd gds_files="$(wildcard $(PLATFORM_DIR)/gds/*.gds)" \
	    -rd tech_file=$(PLATFORM_DIR)/sky130hd.lyt -rd out_file=$@ -rd copy_pins=1)

gds-quarter: $(QUARTER_FINAL).gds

flow-quarter: final-quarter gds-quarter

# Views of the routed partition, one corner per session
QUARTER_VIEWS = $(QUARTER)/views/tsp_quarter.lef \
                $(foreach corner,$(SLOW_CORNER) $(TYPICAL_CORNER) $(FAST_CORNER),$(QUARTER)/views/tsp_quarter_$(corner).lib)

$(QUARTER)/views/abstract.sha: $(QUARTER_FINAL).odb flow/quarter_abstract.tcl flow/settings.tcl FORCE
	$(call stamp,TECH_LEF SC_LEF)

$(QUARTER)/views/tsp_quarter.lef: $(QUARTER)/views/abstract.sha
	$(call logged,$(@D)/abstract.log,abstract-quarter,env STAGE_DIR=$(@D) STAGE_INPUT=$(QUARTER_FINAL).odb \
	    $(LAYOUT) flow/quarter_abstract.tcl)

$(QUARTER)/views/model_%.sha: $(QUARTER_FINAL).odb flow/quarter_timing_model.tcl flow/settings.tcl $(QUARTER_FUNC_SDC) FORCE
	$(call stamp,TECH_LEF SC_LEF CELL_LIB_DIR RC_RULES_DIR)

$(QUARTER)/views/tsp_quarter_%.lib: $(QUARTER)/views/model_%.sha
	$(call logged,$(@D)/model_$*.log,model-quarter-$*,env STAGE_DIR=$(@D) STAGE_INPUT=$(QUARTER_FINAL).odb \
	    CORNER=$* CORNER_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$*.lib FUNC_SDC=$(QUARTER_FUNC_SDC) \
	    RC_RULES_DIR=$(RC_RULES_DIR) $(LAYOUT) flow/quarter_timing_model.tcl)

views-quarter: $(QUARTER_VIEWS)

# Timing of the placed partition in each mode, at the slow corner and for hold at the fast one
QUARTER_TIMING = func_$(SLOW_CORNER) shift_$(SLOW_CORNER) func_$(FAST_CORNER) shift_$(FAST_CORNER)

$(QUARTER)/timing/%.summary: $(QUARTER)/place/place.odb flow/quarter_timing.tcl flow/report_timing.tcl $(QUARTER_SDC)
	$(call logged,$(@D)/$*.log,timing-quarter-$*,env STAGE_DIR=$(@D) STAGE_INPUT=$(QUARTER)/place/place.odb \
	    MODE=$(word 1,$(subst _, ,$*)) CORNER=$(patsubst $(word 1,$(subst _, ,$*))_%,%,$*) \
	    MODE_SDC=constraints/tsp_quarter_$(word 1,$(subst _, ,$*)).sdc \
	    CORNER_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(patsubst $(word 1,$(subst _, ,$*))_%,%,$*).lib \
	    $(LAYOUT) flow/quarter_timing.tcl)

timing-quarter: $(foreach run,$(QUARTER_TIMING),$(QUARTER)/timing/$(run).summary)
	@for run in $(QUARTER_TIMING); do echo "$$run:"; sed 's/^/    /' $(QUARTER)/timing/$$run.summary; done

# Picture of the placed partition
$(QUARTER)/quarter_placed.png: $(QUARTER)/place/place.odb flow/picture.tcl
	env PICTURE_DEF=$(QUARTER)/place/place.def PICTURE=$@ PICTURE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/picture.tcl > $(QUARTER)/picture.log 2>&1

# Picture of the routed partition
$(QUARTER)/quarter_routed.png: $(QUARTER_FINAL).def flow/picture.tcl
	env PICTURE_DEF=$(QUARTER_FINAL).def PICTURE=$@ PICTURE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/picture.tcl > $(QUARTER)/picture_routed.log 2>&1

picture-quarter: $(QUARTER)/quarter_placed.png $(QUARTER)/quarter_routed.png

# Floorplan and scan targets of the placed partition
check-quarter: $(QUARTER)/place/place.odb
	env CHECK_LEVEL=quarter CHECK_START_DEF=$(QUARTER)/scan/scan.def CHECK_DEF=$(QUARTER)/place/place.def \
	    openroad -exit -no_init scripts/check_floorplan.tcl

# Early sign-off of the placed partition
early-quarter: $(QUARTER)/place/place.odb
	@if [ -f signoff/tsp_quarter.toml ]; then \
	    signoff run signoff/tsp_quarter.toml --early $(QUARTER)/place/place.def --out $(BUILD)/signoff_early_quarter; \
	else \
	    echo "early-quarter: signoff/tsp_quarter.toml is missing"; exit 1; \
	fi

clean-quarter:
	rm -rf $(QUARTER)

clean-synth:
	rm -rf $(SYNTH_DIR)/quarter $(SYNTH_DIR)/top

# Top level
include flow/tsp.mk

# Whole sign-off of both levels from the sources, with the project's own checks
# Every step runs, and the target fails at the end if any of them failed. The
# sign-off command empties its output folder, so its log is kept beside it.
SIGNOFF_DIR = $(BUILD)/signoff
SIGNOFF_CHECKS = check-quarter check-tsp flat-timing flat-timing-quarter targets targets-power-bad views-check views-check-bad \
                 pins-check pins-check-bad equiv-final-quarter equiv-final-top miter-mutant-decode-step \
                 scan-quarter-sim scan-top-sim xcheck wrap-sim wrap-sim-bad wrap-sim-survivor gating-sim gating-sim-bad shift-write-sim shift-write-sim-bad \
                 layout-digest layout-digest-bad spares-check spares-check-bad tracks-check tracks-check-bad
# Sign-off configurations: both levels, and the partition against the port budgets of release 1.2,
# which its flow reads
SIGNOFF_LEVELS = tsp_quarter tsp tsp_quarter_budgets

signoff:
	@status=0; start=$$(date +%s); mkdir -p $(SIGNOFF_DIR); rm -f $(SIGNOFF_DIR)/checks.txt; \
	$(MAKE) flow-quarter views-quarter flow-tsp views-tsp THREADS=$(THREADS) || status=1; \
	for level in $(SIGNOFF_LEVELS); do \
	    { signoff run signoff/$$level.toml -j $(THREADS) --out $(SIGNOFF_DIR)/$$level 2>&1; echo "exit $$?"; } \
	        | tee $(SIGNOFF_DIR)/$$level.log; \
	    grep -qx "exit 0" $(SIGNOFF_DIR)/$$level.log || status=1; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	    if $(MAKE) $$check THREADS=$(THREADS); then \
	        echo "signoff: $$check passed" >> $(SIGNOFF_DIR)/checks.txt; \
	    else \
	        status=1; echo "signoff: $$check failed" >> $(SIGNOFF_DIR)/checks.txt; \
	    fi; \
	done; \
	for level in $(SIGNOFF_LEVELS); do grep -h "^SIGNOFF" $(SIGNOFF_DIR)/$$level.log; done; \
	cat $(SIGNOFF_DIR)/checks.txt; \
	echo "signoff: $$(( ($$(date +%s) - start) / 60 )) minutes, exit $$status"; \
	exit $$status

.PHONY: signoff

# Continuous integration, the README's test command
ci:
	scripts/ci.sh

.PHONY: ci

include scripts/checks.mk
include scripts/targets.mk
include scripts/views.mk
include scripts/mutants.mk
include scripts/gating.mk
include scripts/shift_write.mk
include scripts/spares.mk
include scripts/tracks.mk
include scripts/parity.mk

all: $(FLOW_TARGETS)
