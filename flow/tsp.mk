# Top-level stages

TSP = $(BUILD)/tsp
tsp_NETLIST = $(SYNTH_DIR)/top/tsp.v
tsp_FUNC_SDC = $(TOP_FUNC_SDC)
tsp_SHIFT_SDC = $(TOP_SHIFT_SDC)
tsp_ENV = BUILD_DIR=$(BUILD)
TSP_LOAD = flow/tsp_load.tcl $(LAYOUT_HOOKS) $(QUARTER_VIEWS)
TSP_MACRO_LEFS = $(SRAM_DIR)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
                 $(SRAM_DIR)/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef $(QUARTER)/views/tsp_quarter.lef

$(eval $(call layout_stage,tsp,floorplan,$(tsp_NETLIST),flow/tsp_floorplan.tcl,$(TSP_LOAD) $(TOP_FUNC_SDC)))
$(eval $(call layout_stage,tsp,pdn,$(TSP)/floorplan/floorplan.odb,flow/tsp_pdn.tcl,$(TSP_LOAD)))
$(eval $(call layout_stage,tsp,place,$(TSP)/pdn/pdn.odb,flow/tsp_place.tcl,$(TSP_LOAD) flow/scan.tcl $(TOP_FUNC_SDC)))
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
# The partition has no power view yet, so its power is an estimate scaled from the top's power per cell.
QUARTER_POWER_MW ?= 110

$(TSP)/ir/VDD.voltage.csv: $(TSP)/place/place.odb flow/tsp_ir.tcl $(TSP_LOAD)
	$(call logged,$(@D)/ir.log,ir-tsp,env $(tsp_ENV) STAGE_DIR=$(@D) STAGE_INPUT=$< FUNC_SDC=$(TOP_FUNC_SDC) \
	    CORNER=$(TYPICAL_CORNER) CORNER_LIB=$(TYPICAL_LIB) QUARTER_POWER_MW=$(QUARTER_POWER_MW) \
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

picture-tsp: $(TSP)/tsp_placed.png $(TSP)/tsp_congestion.png

# Floorplan and scan targets of the placed top
check-tsp: $(TSP)/place/place.odb
	env CHECK_LEVEL=top CHECK_START_DEF=$(TSP)/floorplan/floorplan.def CHECK_DEF=$(TSP)/place/place.def \
	    CHECK_LEFS="$(TSP_MACRO_LEFS)" openroad -exit -no_init scripts/check_floorplan.tcl

# Early sign-off of the placed top
early-tsp: $(TSP)/place/place.odb
	signoff run signoff/tsp.toml --early $(TSP)/place/place.def --out $(BUILD)/signoff_early_tsp

flow-tsp: place-tsp congestion-tsp clock-tsp ir-tsp picture-tsp

clean-tsp:
	rm -rf $(TSP)

.PHONY: congestion-tsp clock-tsp ir-tsp picture-tsp check-tsp early-tsp flow-tsp clean-tsp
FLOW_TARGETS += flow-tsp check-tsp
