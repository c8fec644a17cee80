# Top-level stages

TSP = $(BUILD)/tsp
tsp_NETLIST = $(SYNTH_DIR)/top/tsp.v
tsp_FUNC_SDC = $(TOP_FUNC_SDC)
tsp_SHIFT_SDC = $(TOP_SHIFT_SDC)
TSP_LOAD = flow/tsp_load.tcl $(LAYOUT_HOOKS) $(QUARTER_VIEWS)

$(eval $(call layout_stage,tsp,floorplan,$(tsp_NETLIST),flow/tsp_floorplan.tcl,$(TSP_LOAD) $(TOP_FUNC_SDC)))
$(eval $(call layout_stage,tsp,pdn,$(TSP)/floorplan/floorplan.odb,flow/tsp_pdn.tcl,$(TSP_LOAD)))
$(eval $(call layout_stage,tsp,place,$(TSP)/pdn/pdn.odb,flow/tsp_place.tcl,$(TSP_LOAD) flow/scan.tcl $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC)))
$(eval $(call layout_stage,tsp,htree,$(TSP)/place/place.odb,flow/tsp_htree.tcl,$(TSP_LOAD) flow/tsp_clock_report.tcl))

# Congestion after placement
$(TSP)/congestion/congestion.rpt: $(TSP)/place/place.odb flow/tsp_congestion.tcl
	$(call logged,$(@D)/congestion.log,congestion-tsp,env STAGE_DIR=$(@D) STAGE_INPUT=$< $(LAYOUT) flow/tsp_congestion.tcl)

congestion-tsp: $(TSP)/congestion/congestion.rpt

# Clock report at the fast corner
$(TSP)/htree/clock_$(FAST_CORNER).txt: $(TSP)/htree/htree.odb flow/tsp_clock_report.tcl
	$(call logged,$(@D)/clock_$(FAST_CORNER).log,clock-tsp-fast,env CORNER=$(FAST_CORNER) CORNER_LIB=$(FAST_LIB) \
	    STAGE_DIR=$(@D) STAGE_INPUT=$< $(LAYOUT) flow/tsp_clock_report.tcl)

clock-tsp: $(TSP)/htree/clock_$(FAST_CORNER).txt

# Picture of the placed top
$(TSP)/tsp_placed.png: $(TSP)/place/place.odb flow/tsp_picture.tcl
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TSP)/place/place.def PICTURE=$@ \
	    openroad -exit flow/tsp_picture.tcl > $(TSP)/picture.log 2>&1

picture-tsp: $(TSP)/tsp_placed.png

# Early sign-off of the placed top
early-tsp: $(TSP)/place/place.odb
	signoff run signoff/tsp.toml --early $(TSP)/place/place.def --out $(BUILD)/signoff_early_tsp

flow-tsp: place-tsp

.PHONY: congestion-tsp clock-tsp picture-tsp early-tsp flow-tsp
FLOW_TARGETS += flow-tsp
