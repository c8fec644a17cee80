# Top-level stages

TSP = $(BUILD)/tsp
TSP_FINAL = $(TSP)/final/tsp
tsp_NETLIST = $(SYNTH_DIR)/top/tsp.v
tsp_FUNC_SDC = $(TOP_FUNC_SDC)
tsp_SHIFT_SDC = $(TOP_SHIFT_SDC)
tsp_ENV = BUILD_DIR=$(BUILD)
TSP_LOAD = flow/tsp_load.tcl flow/tsp_reserve.tcl $(LAYOUT_HOOKS) $(QUARTER_VIEWS)
TSP_MACRO_LEFS = $(SRAM_DIR)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
                 $(SRAM_DIR)/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef $(QUARTER)/views/tsp_quarter.lef

$(eval $(call layout_stage,tsp,floorplan,$(tsp_NETLIST),flow/tsp_floorplan.tcl,$(TSP_LOAD) $(TOP_FUNC_SDC)))
$(eval $(call layout_stage,tsp,pdn,$(TSP)/floorplan/floorplan.odb,flow/tsp_pdn.tcl,$(TSP_LOAD)))
$(eval $(call layout_stage,tsp,place,$(TSP)/pdn/pdn.odb,flow/tsp_place.tcl,$(TSP_LOAD) flow/scan.tcl flow/ties.tcl flow/spares.tcl flow/spare_plan.txt $(TOP_FUNC_SDC)))
$(eval $(call layout_stage,tsp,htree,$(TSP)/place/place.odb,flow/tsp_htree.tcl,$(TSP_LOAD) flow/tsp_clock_report.tcl))

# Global route of the placed top
$(TSP)/congestion/congestion.rpt: $(TSP)/place/place.odb flow/tsp_congestion.tcl flow/settings.tcl $(TSP_LOAD)
	$(call logged,$(@D)/congestion.log,congestion-tsp,env $(tsp_ENV) STAGE_DIR=$(@D) STAGE_INPUT=$< \
	    FUNC_SDC=$(TOP_FUNC_SDC) $(LAYOUT) flow/tsp_congestion.tcl)
	@grep -E "^Total |GRT-9011" $(@D)/congestion.log | tail -2

congestion-tsp: $(TSP)/congestion/congestion.rpt

# Tap arrivals and ghost paths at the fast corner
$(TSP)/htree/clock_$(FAST_CORNER).txt: $(TSP)/htree/htree.odb flow/tsp_clock_report.tcl $(TSP_LOAD)
	$(call logged,$(@D)/clock_$(FAST_CORNER).log,clock-tsp-fast,env $(tsp_ENV) CORNER=$(FAST_CORNER) \
	    CORNER_LIB=$(FAST_LIB) STAGE_DIR=$(@D) STAGE_INPUT=$< FUNC_SDC=$(TOP_FUNC_SDC) $(LAYOUT) flow/tsp_clock_report.tcl)

clock-tsp: $(TSP)/htree/htree.odb $(TSP)/htree/clock_$(FAST_CORNER).txt
	@grep -h "^Clock report" $(TSP)/htree/htree.log $(TSP)/htree/clock_$(FAST_CORNER).log

# Static drop at the typical corner
# Each partition copy counts the busiest copy's power on the sustained workload, 10.921 mW
# from the partition's sign-off power check of release 2.2, rounded up. The targets fail
# when the partition's sign-off report gives more, or more than 2% less.
QUARTER_POWER_MW ?= 10.93

$(TSP)/ir/inputs.sha: $(TSP_FINAL).odb flow/tsp_ir.tcl $(TSP_LOAD) FORCE
	$(call stamp,QUARTER_POWER_MW)

$(TSP)/ir/VDD.voltage.csv: $(TSP)/ir/inputs.sha
	$(call logged,$(@D)/ir.log,ir-tsp,env $(tsp_ENV) STAGE_DIR=$(@D) STAGE_INPUT=$(TSP_FINAL).odb \
	    FUNC_SDC=$(TOP_FUNC_SDC) CORNER=$(TYPICAL_CORNER) CORNER_LIB=$(TYPICAL_LIB) QUARTER_POWER_MW=$(QUARTER_POWER_MW) \
	    $(LAYOUT) flow/tsp_ir.tcl)
	@grep "^IR drop" $(@D)/ir.log

ir-tsp: $(TSP)/ir/VDD.voltage.csv

# Pictures of the placed top, plain and with the global router's congestion
$(TSP)/tsp_placed.png: $(TSP)/place/place.odb flow/tsp_picture.tcl
	env $(tsp_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TSP)/place/place.def PICTURE=$@ \
	    openroad -exit -no_init flow/tsp_picture.tcl > $(TSP)/picture.log 2>&1

$(TSP)/tsp_congestion.png: $(TSP)/place/place.odb $(TSP)/congestion/congestion.rpt flow/tsp_picture.tcl
	env $(tsp_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TSP)/place/place.def PICTURE=$@ \
	    PICTURE_MARKERS=$(TSP)/congestion/congestion.rpt \
	    openroad -exit -no_init flow/tsp_picture.tcl > $(TSP)/picture_congestion.log 2>&1

# Picture of the routed top
$(TSP)/tsp_routed.png: $(TSP_FINAL).def flow/tsp_picture.tcl
	env $(tsp_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TSP_FINAL).def PICTURE=$@ PICTURE_HIGHLIGHT='spare_*' \
	    openroad -exit -no_init flow/tsp_picture.tcl > $(TSP)/picture_routed.log 2>&1

# Picture of the routed top's cells with the spare islands marked, without the signal wires
$(TSP)/tsp_spares.png: $(TSP_FINAL).def flow/tsp_picture.tcl
	env $(tsp_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TSP_FINAL).def PICTURE=$@ PICTURE_HIGHLIGHT='spare_*' \
	    PICTURE_SIGNALS=0 openroad -exit -no_init flow/tsp_picture.tcl > $(TSP)/picture_spares.log 2>&1

picture-tsp: $(TSP)/tsp_placed.png $(TSP)/tsp_congestion.png $(TSP)/tsp_routed.png $(TSP)/tsp_spares.png

# Floorplan and scan targets of the placed top
check-tsp: $(TSP)/place/place.odb
	env CHECK_LEVEL=top CHECK_START_DEF=$(TSP)/floorplan/floorplan.def CHECK_DEF=$(TSP)/place/place.def \
	    CHECK_LEFS="$(TSP_MACRO_LEFS)" openroad -exit -no_init scripts/check_floorplan.tcl

# Early sign-off of the placed top
early-tsp: $(TSP)/place/place.odb
	signoff run signoff/tsp.toml --early $(TSP)/place/place.def --out $(BUILD)/signoff_early_tsp

flow-tsp: place-tsp congestion-tsp clock-tsp ir-tsp final-tsp gds-tsp picture-tsp

clean-tsp:
	rm -rf $(TSP)

.PHONY: congestion-tsp clock-tsp ir-tsp picture-tsp check-tsp early-tsp flow-tsp clean-tsp
FLOW_TARGETS += flow-tsp check-tsp

# Clock trees, repair and routing of the top
$(eval $(call layout_stage,tsp,cts,$(TSP)/htree/htree.odb,flow/tsp_cts.tcl,$(TSP_LOAD) $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC)))
$(eval $(call layout_stage,tsp,groute,$(TSP)/cts/cts.odb,flow/tsp_groute.tcl,$(TSP_LOAD) $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC)))
$(eval $(call layout_stage,tsp,route,$(TSP)/groute/groute.odb,flow/tsp_route.tcl,$(TSP_LOAD) $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC)))
tsp_ENV += RC_RULES_DIR=$(RC_RULES_DIR)
$(eval $(call layout_stage,tsp,eco,$(TSP)/route/route.odb,flow/tsp_eco.tcl,$(TSP_LOAD) flow/tsp_eco_list.txt $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC)))

# Final database of the top, with fillers, as sign-off reads it

$(TSP)/final/inputs.sha: $(TSP)/eco/eco.odb flow/tsp_final.tcl flow/final_checks.tcl flow/settings.tcl $(TSP_LOAD) FORCE
	$(call stamp,TECH_LEF SC_LEF SLOW_LIB)

$(TSP_FINAL).odb: $(TSP)/final/inputs.sha
	$(call logged,$(@D)/final.log,final-tsp,env $(tsp_ENV) STAGE_DIR=$(@D) STAGE_INPUT=$(TSP)/eco/eco.odb \
	    $(LAYOUT) flow/tsp_final.tcl)

$(TSP_FINAL).def $(TSP_FINAL).v: $(TSP_FINAL).odb

# Timing of the routed top in each mode and corner, on extracted wires
TSP_ROUTED_TIMING = func_$(SLOW_CORNER) shift_$(SLOW_CORNER) func_$(FAST_CORNER) shift_$(FAST_CORNER)
tsp_mode = $(word 1,$(subst _, ,$1))
tsp_corner = $(patsubst $(call tsp_mode,$1)_%,%,$1)

$(TSP)/final/%.summary: $(TSP_FINAL).odb flow/tsp_routed_timing.tcl flow/tsp_clock_report.tcl flow/report_timing.tcl \
                        $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC)
	$(call logged,$(@D)/$*.log,timing-routed-tsp-$*,env $(tsp_ENV) STAGE_DIR=$(@D) STAGE_INPUT=$(TSP_FINAL).odb \
	    MODE=$(call tsp_mode,$*) CORNER=$(call tsp_corner,$*) MODE_SDC=constraints/tsp_$(call tsp_mode,$*).sdc \
	    CORNER_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(call tsp_corner,$*).lib RC_RULES_DIR=$(RC_RULES_DIR) \
	    $(LAYOUT) flow/tsp_routed_timing.tcl)

final-tsp: $(foreach run,$(TSP_ROUTED_TIMING),$(TSP)/final/$(run).summary)
	@for run in $(TSP_ROUTED_TIMING); do echo "$$run:"; sed 's/^/    /' $(TSP)/final/$$run.summary; \
	    echo "    limit violations $$(cat $(TSP)/final/$$run.limits.rpt $(TSP)/final/$$run.held_limits.rpt | grep -c VIOLATED)"; done
	@grep -h "^Clock report" $(TSP)/final/func_*.log
	@sed 's/^/route: /' $(TSP)/eco/route.txt
	@sed 's/^/final: /' $(TSP)/final/layout.txt
	@awk '$$NF < 0 {print "final-tsp: negative slack in " FILENAME; failed = 1} END {exit failed}' \
	    $(foreach run,$(TSP_ROUTED_TIMING),$(TSP)/final/$(run).summary)
	@status=0; grep -q VIOLATED $(foreach run,$(TSP_ROUTED_TIMING),$(TSP)/final/$(run).limits.rpt \
	    $(TSP)/final/$(run).held_limits.rpt) || status=$$?; \
	    [ $$status -eq 1 ] || { echo "final-tsp: slew, capacitance or fanout violations, or a report is missing"; exit 1; }
	@awk '$$2 != 0 {print "final-tsp: routing " $$1 " is " $$2; failed = 1} END {exit failed}' $(TSP)/eco/route.txt
	@awk '/^hold cells/ && $$6 >= 2 {print "final-tsp: hold cells take " $$6 "% of the cell area"; failed = 1} END {exit failed}' \
	    $(TSP)/final/layout.txt
	@! grep -HE "WARNING STA-[0-9]+\].*(not found|does nothing|is empty)" $(foreach run,$(TSP_ROUTED_TIMING),$(TSP)/final/$(run).log) \
	    || { echo "final-tsp: a constraint matches nothing"; exit 1; }

# GDS of the top, with the SRAMs' and the partition's layouts
TSP_GDS_FILES = $(wildcard $(PLATFORM_DIR)/gds/*.gds) $(SRAM_DIR)/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
                $(SRAM_DIR)/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds $(QUARTER_FINAL).gds

$(TSP_FINAL).gds: $(TSP_FINAL).def flow/gds_merge.py $(QUARTER_FINAL).gds
	$(call logged,$(@D)/gds.log,gds-tsp,klayout -zz -r flow/gds_merge.py -rd def_file=$(TSP_FINAL).def \
	    -rd lef_files="$(abspath $(TECH_LEF) $(SC_LEF) $(TSP_MACRO_LEFS))" -rd gds_files="$(abspath $(TSP_GDS_FILES))" \
	    -rd tech_file=$(PLATFORM_DIR)/sky130hd.lyt -rd out_file=$@ -rd copy_pins=1)

gds-tsp: $(TSP_FINAL).gds

# Hand-off views of the top: GDS, LEF, Liberty, netlists and SPEF of both levels at each corner, constraints
TSP_VIEWS_DIR = $(TSP)/views
VIEW_CORNERS = $(SLOW_CORNER) $(TYPICAL_CORNER) $(FAST_CORNER)
VIEWS_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
TSP_VIEWS = $(addprefix $(TSP_VIEWS_DIR)/,tsp.gds tsp.lef tsp.v tsp_quarter.v tsp_func.sdc tsp_shift.sdc README.txt \
                $(foreach corner,$(VIEW_CORNERS),tsp_$(corner).lib tsp_$(corner).spef tsp_quarter_$(corner).spef))

$(TSP_VIEWS_DIR):
	mkdir -p $@

$(TSP_VIEWS_DIR)/tsp.lef: $(TSP_FINAL).odb $(TSP_FINAL).gds flow/tsp_abstract.tcl flow/abstract_met5.py
	$(call logged,$(@D)/abstract.log,abstract-tsp,env $(tsp_ENV) STAGE_DIR=$(@D) STAGE_INPUT=$(TSP_FINAL).odb \
	    $(LAYOUT) flow/tsp_abstract.tcl)
	$(VIEWS_PYTHON) flow/abstract_met5.py $@ $(TSP_FINAL).gds

# Timing model and parasitics of one corner, from one session
$(TSP_VIEWS_DIR)/tsp_%.lib $(TSP_VIEWS_DIR)/tsp_%.spef: $(TSP_FINAL).odb flow/tsp_timing_model.tcl $(TOP_FUNC_SDC)
	$(call logged,$(@D)/model_$*.log,model-tsp-$*,env $(tsp_ENV) STAGE_DIR=$(@D) STAGE_INPUT=$(TSP_FINAL).odb \
	    CORNER=$* CORNER_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$*.lib RC_RULES_DIR=$(RC_RULES_DIR) \
	    $(LAYOUT) flow/tsp_timing_model.tcl)

# Parasitics of the partition at one corner
$(TSP_VIEWS_DIR)/tsp_quarter_%.spef: $(QUARTER_FINAL).odb flow/tsp_views_spef.tcl flow/settings.tcl
	$(call logged,$(@D)/spef_quarter_$*.log,spef-quarter-$*,env STAGE_INPUT=$(QUARTER_FINAL).odb CORNER=$* \
	    SPEF_FILE=$@ RC_RULES_DIR=$(RC_RULES_DIR) $(LAYOUT) flow/tsp_views_spef.tcl)

# Constraints of one mode with the port budgets resolved, checked for plain commands
$(TSP_VIEWS_DIR)/tsp_%.sdc: $(TSP_FINAL).odb flow/tsp_views_sdc.tcl constraints/tsp_%.sdc scripts/views_check.py \
                            $(TSP_LOAD) $(foreach corner,$(VIEW_CORNERS),$(TSP_VIEWS_DIR)/tsp_$(corner).spef)
	$(call logged,$(@D)/sdc_$*.log,sdc-tsp-$*,env $(tsp_ENV) STAGE_DIR=$(@D) STAGE_INPUT=$(TSP_FINAL).odb \
	    MODE=$* MODE_SDC=constraints/tsp_$*.sdc CORNER=$(SLOW_CORNER) VIEW_CORNERS="$(VIEW_CORNERS)" \
	    $(LAYOUT) flow/tsp_views_sdc.tcl)
	@grep "^Constraints: $* reference" $(@D)/sdc_$*.log
	$(VIEWS_PYTHON) scripts/views_check.py sdc-plain $@

$(TSP_VIEWS_DIR)/tsp.gds: $(TSP_FINAL).gds | $(TSP_VIEWS_DIR)
	cp $< $@

$(TSP_VIEWS_DIR)/tsp.v: $(TSP_FINAL).odb | $(TSP_VIEWS_DIR)
	cp $(TSP_FINAL).v $@

$(TSP_VIEWS_DIR)/tsp_quarter.v: $(QUARTER_FINAL).odb | $(TSP_VIEWS_DIR)
	cp $(QUARTER_FINAL).v $@

define TSP_VIEWS_README
Hand-off views of tsp, written by make views-tsp

tsp.gds                     layout, with the SRAMs' and the partitions' layouts merged in
tsp.lef                     abstract, open on nwell, pwell and li1 to met4 over the keep-out, and on met5 wherever the block has no met5 shape
tsp_<corner>.lib            timing model, one per corner, each written with only that corner loaded
tsp.v                       top netlist, with the four partitions (u_quarter0 to u_quarter3) as instances of tsp_quarter
tsp_quarter.v               partition netlist
tsp_<corner>.spef           top parasitics
tsp_quarter_<corner>.spef   partition parasitics, to be read with -path under each partition instance
tsp_func.sdc, tsp_shift.sdc constraints of each mode, plain commands with the port budgets resolved

Corners: $(VIEW_CORNERS).
The netlist is not flattened: link tsp.v with tsp_quarter.v and the SRAMs' views of sky130_sram_macros.
endef

$(TSP_VIEWS_DIR)/README.txt: flow/tsp.mk | $(TSP_VIEWS_DIR)
	$(file >$@,$(TSP_VIEWS_README))
	@echo "views-tsp: wrote $@"

views-tsp: $(TSP_VIEWS) final-tsp
	@ls $(TSP_VIEWS_DIR)

.PHONY: final-tsp gds-tsp views-tsp
