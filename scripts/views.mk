# Read-back of the top's hand-off views

VIEWS_CHECK_DIR = $(BUILD)/checks/views
VIEWS_BAD_DIR = $(VIEWS_CHECK_DIR)/bad
VIEWS_TIMER = $(LAYOUT)
VIEWS_MODES = func shift

# Views under check
VIEWS_LEF ?= $(TSP_VIEWS_DIR)/tsp.lef
VIEWS_GDS ?= $(TSP_VIEWS_DIR)/tsp.gds

# Keep-out of the floorplan, 200 um square at 60% of the width and 40% of the height
# (doc/floorplan.rst, Keep-out and die size)
VIEWS_KEEPOUT = --keepout-size 200 --keepout-centre 0.6 0.4

# Ports whose timing the model must give, by clock
VIEWS_PORT_GROUPS = clk {stub_data[*] stub_valid[*] stub_strobe trk_data[*] trk_valid} \
                    reg_clk {reg_req reg_write reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*] reg_error}

# Output load of the constraints (set_load in constraints/tsp_func.sdc)
VIEWS_LOAD = 0.020

# Largest slack differences allowed between the model and the routed top
# An optimistic model would hide a miss at the chip, where the top's hold margin is about 0.1 ns.
# A pessimistic one only costs margin: the models were up to 7.3 ps pessimistic at ss_100C_1v60.
VIEWS_OPTIMISTIC_PS = 10
VIEWS_PESSIMISTIC_PS = 20

# Run one step of scripts/views_check.tcl in the timer and check its log
# $(call views_timer,STEP,LABEL,CORNER,OUT,MORE) sets failed when the step fails.
define views_timer
echo "views-check: $(strip $2) started, log in $(strip $4)/$(strip $2).log"; \
env THREADS=$(THREADS) VIEWS_STEP=$1 VIEWS_LABEL=$(strip $2) VIEWS_OUT=$(strip $4) VIEWS_TOP=tsp VIEWS_NETLIST=$(TSP_VIEWS_DIR)/tsp.v \
    VIEWS_CELL_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(strip $3).lib VIEWS_PORT_GROUPS='$(VIEWS_PORT_GROUPS)' \
    VIEWS_LOAD=$(VIEWS_LOAD) $5 $(VIEWS_TIMER) scripts/views_check.tcl > $(strip $4)/$(strip $2).log 2>&1 \
    || echo "views-check: the timer stopped with an error in $(strip $2)"; \
$(VIEWS_PYTHON) scripts/views_check.py log --log $(strip $4)/$(strip $2).log --label $(strip $2) \
    --allowed $(VIEWS_TIMER_WARNINGS) || failed=1;
endef

# Read one mode's constraints on both netlists with the SPEF of both levels
# $(call views_sdc_read,MODE,CORNER,SDC,OUT)
views_sdc_read = $(call views_timer,sdc,sdc_$1_$2,$2,$4,VIEWS_MACRO_LIBS="$(SRAM_LIBS)" VIEWS_SDC=$(strip $3) \
    VIEWS_SPEF=$(TSP_VIEWS_DIR)/tsp_$2.spef VIEWS_BLOCK=tsp_quarter VIEWS_BLOCK_NETLIST=$(TSP_VIEWS_DIR)/tsp_quarter.v \
    VIEWS_BLOCK_SPEF=$(TSP_VIEWS_DIR)/tsp_quarter_$2.spef)

# Time the ports of the routed top and of its model at one corner, and compare them
# $(call views_model_check,CORNER,MODEL,OUT)
define views_model_check
$(call views_timer,design,design_$1,$1,$3,VIEWS_MACRO_LIBS="$(SRAM_LIBS) $(QUARTER)/views/tsp_quarter_$1.lib" \
    VIEWS_SPEF=$(TSP_VIEWS_DIR)/tsp_$1.spef) \
$(call views_timer,model,model_$1,$1,$3,VIEWS_MACRO_LIBS="$(SRAM_LIBS)" VIEWS_MODEL=$(strip $2)) \
$(VIEWS_PYTHON) scripts/views_check.py compare --design $(strip $3)/design_$1.txt --model $(strip $3)/model_$1.txt --label $1 \
    --optimistic-ps $(VIEWS_OPTIMISTIC_PS) --pessimistic-ps $(VIEWS_PESSIMISTIC_PS) || failed=1;
endef

views-check: views-tsp
	@mkdir -p $(VIEWS_CHECK_DIR)
	@failed=0; \
	echo "views-check: LEF against GDS"; \
	$(VIEWS_PYTHON) scripts/views_check.py lef-gds --lef $(VIEWS_LEF) --gds $(VIEWS_GDS) $(VIEWS_KEEPOUT) || failed=1; \
	$(foreach mode,$(VIEWS_MODES),$(VIEWS_PYTHON) scripts/views_check.py sdc-plain $(TSP_VIEWS_DIR)/tsp_$(mode).sdc || failed=1;) \
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEW_CORNERS),\
	    $(call views_sdc_read,$(mode),$(corner),$(TSP_VIEWS_DIR)/tsp_$(mode).sdc,$(VIEWS_CHECK_DIR)))) \
	$(foreach corner,$(VIEW_CORNERS),$(call views_model_check,$(corner),$(TSP_VIEWS_DIR)/tsp_$(corner).lib,$(VIEWS_CHECK_DIR))) \
	if [ $$failed -eq 0 ]; then echo "views-check: passed"; else echo "views-check: failed"; fi; \
	exit $$failed

# Each check on a bad input made from the good views, where it must fail for the reason given
# $(call views_must_fail,NAME,COMMANDS,PATTERN) sets blind when the check passes or fails for another reason.
define views_must_fail
echo "views-check-bad: $1"; \
( failed=0; $2 exit $$failed ) > $(VIEWS_BAD_DIR)/$1.out 2>&1; status=$$?; \
if [ $$status -eq 0 ]; then \
    blind=1; echo "views-check-bad: $1 passed, so the check does not see it"; \
elif grep -qE '$(strip $3)' $(VIEWS_BAD_DIR)/$1.out; then \
    echo "views-check-bad: $1 failed as it must: $$(grep -hE '$(strip $3)' $(VIEWS_BAD_DIR)/$1.out | head -1)"; \
else \
    blind=1; echo "views-check-bad: $1 failed for another reason, see $(VIEWS_BAD_DIR)/$1.out"; \
fi;
endef

VIEWS_BAD_MAKE = $(VIEWS_PYTHON) scripts/views_check.py bad --keepout-size 200 --keepout-centre 0.6 0.4

views-check-bad: views-tsp
	@rm -rf $(VIEWS_BAD_DIR); mkdir -p $(VIEWS_BAD_DIR)
	@blind=0; \
	$(VIEWS_BAD_MAKE) --kind lef-pin-moved --name trk_valid --input $(VIEWS_LEF) --output $(VIEWS_BAD_DIR)/pin_moved.lef; \
	$(VIEWS_BAD_MAKE) --kind lef-keepout-closed --input $(VIEWS_LEF) --output $(VIEWS_BAD_DIR)/keepout_closed.lef; \
	$(VIEWS_BAD_MAKE) --kind lef-met5-closed --input $(VIEWS_LEF) --output $(VIEWS_BAD_DIR)/met5_closed.lef; \
	$(VIEWS_BAD_MAKE) --kind lef-obstruction-dropped --name met1 --input $(VIEWS_LEF) --output $(VIEWS_BAD_DIR)/met1_open.lef; \
	$(VIEWS_BAD_MAKE) --kind sdc-procedures --input $(TSP_VIEWS_DIR)/tsp_func.sdc --output $(VIEWS_BAD_DIR)/procedures.sdc; \
	$(VIEWS_BAD_MAKE) --kind sdc-missing-port --name stub_missing --input $(TSP_VIEWS_DIR)/tsp_func.sdc \
	    --output $(VIEWS_BAD_DIR)/missing_port.sdc; \
	$(VIEWS_BAD_MAKE) --kind sdc-library --name sky130_fd_sc_hd__$(SLOW_CORNER) --input $(TSP_VIEWS_DIR)/tsp_func.sdc \
	    --output $(VIEWS_BAD_DIR)/library.sdc; \
	$(VIEWS_BAD_MAKE) --kind lib-scaled-arc --name trk_valid --factor 1.05 --input $(TSP_VIEWS_DIR)/tsp_$(SLOW_CORNER).lib \
	    --output $(VIEWS_BAD_DIR)/scaled_arc.lib; \
	$(call views_must_fail,pin_moved,$(VIEWS_PYTHON) scripts/views_check.py lef-gds --lef $(VIEWS_BAD_DIR)/pin_moved.lef \
	    --gds $(VIEWS_GDS) $(VIEWS_KEEPOUT) || failed=1;,FAIL met3: LEF and GDS pin shapes differ) \
	$(call views_must_fail,keepout_closed,$(VIEWS_PYTHON) scripts/views_check.py lef-gds --lef $(VIEWS_BAD_DIR)/keepout_closed.lef \
	    --gds $(VIEWS_GDS) $(VIEWS_KEEPOUT) || failed=1;,FAIL .* overlap the keep-out) \
	$(call views_must_fail,met5_closed,$(VIEWS_PYTHON) scripts/views_check.py lef-gds --lef $(VIEWS_BAD_DIR)/met5_closed.lef \
	    --gds $(VIEWS_GDS) $(VIEWS_KEEPOUT) || failed=1;,FAIL met5: no free way) \
	$(call views_must_fail,met1_open,$(VIEWS_PYTHON) scripts/views_check.py lef-gds --lef $(VIEWS_BAD_DIR)/met1_open.lef \
	    --gds $(VIEWS_GDS) $(VIEWS_KEEPOUT) || failed=1;,FAIL met1: GDS shapes .* lie outside) \
	$(call views_must_fail,procedures,$(VIEWS_PYTHON) scripts/views_check.py sdc-plain $(VIEWS_BAD_DIR)/procedures.sdc || failed=1;,\
	    FAIL names the sign-off command.s SDC procedures) \
	$(call views_must_fail,missing_port,$(call views_sdc_read,func,$(SLOW_CORNER),$(VIEWS_BAD_DIR)/missing_port.sdc,\
	    $(VIEWS_BAD_DIR)),FAIL .*stub_missing.*not found) \
	$(call views_must_fail,library,$(call views_sdc_read,func,$(FAST_CORNER),$(VIEWS_BAD_DIR)/library.sdc,$(VIEWS_BAD_DIR)),\
	    FAIL .*library.*sky130_fd_sc_hd__$(SLOW_CORNER)) \
	$(call views_must_fail,scaled_arc,$(call views_model_check,$(SLOW_CORNER),$(VIEWS_BAD_DIR)/scaled_arc.lib,\
	    $(VIEWS_BAD_DIR)),FAIL trk_valid) \
	if [ $$blind -eq 0 ]; then echo "views-check-bad: every check failed on its bad input"; \
	else echo "views-check-bad: a check passed a bad input or failed for another reason"; fi; \
	exit $$blind

.PHONY: views-check views-check-bad

# Footprint and pins of the top against release 1.0's abstract
# The table was written by scripts/pins_check.py --write from release 1.0's tsp.lef, which its
# header names. The outline, and every pin's direction, use, layers and rectangles, must be equal.
PINS_LEF ?= $(TSP_VIEWS_DIR)/tsp.lef
PINS_TABLE = tests/cases/tsp_pins_1_0.txt
PINS_BAD_DIR = $(VIEWS_CHECK_DIR)/pins_bad
PINS_BAD_PIN = trk_valid

pins-check: $(PINS_LEF) $(PINS_TABLE) scripts/pins_check.py
	python3 scripts/pins_check.py --lef $(PINS_LEF) --table $(PINS_TABLE)

# The check on copies of the abstract with one rectangle of a pin moved by one manufacturing
# grid step and with that pin renamed, where it must fail and name the pin
# $(call pins_must_fail,KIND,PATTERN) sets blind when the check passes or fails for another reason.
define pins_must_fail
python3 scripts/pins_check.py --bad $1 --pin $(PINS_BAD_PIN) --tech-lef $(TECH_LEF) --lef $(PINS_LEF) \
    --out $(PINS_BAD_DIR)/$1.lef || blind=1; \
status=0; python3 scripts/pins_check.py --lef $(PINS_BAD_DIR)/$1.lef --table $(PINS_TABLE) > $(PINS_BAD_DIR)/$1.out 2>&1 \
    || status=$$?; \
if [ $$status -eq 1 ] && grep -qE '$2' $(PINS_BAD_DIR)/$1.out; then \
    echo "pins-check-bad: $1 pin failed as it must:"; grep -E '^pins check: FAIL' $(PINS_BAD_DIR)/$1.out | sed 's/^/    /'; \
else \
    blind=1; echo "pins-check-bad: $1 pin gave exit $$status, see $(PINS_BAD_DIR)/$1.out"; \
fi;
endef

pins-check-bad: $(PINS_LEF) $(PINS_TABLE) scripts/pins_check.py
	@rm -rf $(PINS_BAD_DIR); mkdir -p $(PINS_BAD_DIR)
	@blind=0; \
	$(call pins_must_fail,moved,^pins check: FAIL pin $(PINS_BAD_PIN) changed) \
	$(call pins_must_fail,renamed,^pins check: FAIL pin $(PINS_BAD_PIN) is missing) \
	exit $$blind

.PHONY: pins-check pins-check-bad
