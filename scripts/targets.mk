# Flat timing and targets across both levels

FLAT_TIMING_DIR = $(BUILD)/checks/flat_timing
TARGETS_DIR = $(BUILD)/checks/targets
FLAT_RUNS = func_$(SLOW_CORNER) func_$(FAST_CORNER) shift_$(SLOW_CORNER) shift_$(FAST_CORNER)

# Inputs of the flat runs, one SPEF for each corner
FLAT_TOP_NETLIST ?= $(TSP)/final/tsp.v
FLAT_TOP_SPEF_PREFIX ?= $(TSP)/final/tsp_
FLAT_QUARTER_NETLIST ?= $(QUARTER_FINAL).v
FLAT_QUARTER_SPEF_PREFIX ?= $(QUARTER_FINAL)_

# Port budgets of the partition, a setting: the flat runs compare the top with
# them and time the partition alone against them. Release 1.2's budgets stand
# in their own file, which no flow reads (doc/partition_budgets.rst).
BUDGET_SDC ?= constraints/tsp_quarter_budgets.sdc
# Ports with a budget that no functional path reaches: quarter_id is tied at
# the top, and false paths cut the scan ports in the functional mode.
BUDGET_UNTIMED = quarter_id[*] scan_in[*] scan_out[*]
# $(call budget_check,DIR,SDC,LABEL) judges the figures of the func runs in DIR
budget_check = python3 scripts/budget_check.py --sdc $2 --label "$3" \
    --slow $1/func_$(SLOW_CORNER).port_figures --fast $1/func_$(FAST_CORNER).port_figures \
    --untimed $(BUDGET_UNTIMED) --out $1/budgets.txt

# Mode and corner of a run such as func_ss_100C_1v60
flat_mode = $(word 1,$(subst _, ,$1))
flat_corner = $(patsubst $(call flat_mode,$1)_%,%,$1)

# Run one mode and corner in a session of its own
# $(call flat_run,RUN,OUT,HIERARCHY,SDC) leaves OUT/RUN.log and OUT/RUN.summary,
# and sets failed when the run fails. FLAT_TEST_RUN is held at 0, since only a
# test may time a top without its extracted parasitics.
define flat_run
echo "flat-timing: $1 started, log in $2/$1.log"; \
if env FLAT_MODE=$(call flat_mode,$1) FLAT_CORNER=$(call flat_corner,$1) FLAT_OUT=$2 FLAT_HIERARCHY=$3 \
    FLAT_SDC=$4 FLAT_CELL_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(call flat_corner,$1).lib FLAT_SRAM_LIBS="$(SRAM_LIBS)" \
    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_PREFIX)$(call flat_corner,$1).spef \
    FLAT_QUARTER_NETLIST=$(FLAT_QUARTER_NETLIST) FLAT_QUARTER_SDC=$(BUDGET_SDC) FLAT_QUARTER_SPEF=$(FLAT_QUARTER_SPEF_PREFIX)$(call flat_corner,$1).spef \
    FLAT_UNTIMED="$(BUDGET_UNTIMED)" FLAT_TEST_RUN=0 THREADS=$(THREADS) $(LAYOUT) scripts/flat_timing.tcl > $2/$1.log 2>&1; then \
    grep "^flat timing: $1 passed" $2/$1.log; \
else \
    failed=1; grep -E "^(flat timing: |Error)" $2/$1.log | tail -3; echo "flat-timing: $1 failed, see $2/$1.log"; \
fi;
endef

# Flat timing of the top with the four partitions, and the port budget check
# The budget check fails when a copy's port group takes more than its budget
# (doc/checks.rst, Port budgets).
flat-timing:
	@mkdir -p $(FLAT_TIMING_DIR)
	@failed=0; rm -f $(FLAT_TIMING_DIR)/budgets.txt; \
	$(foreach run,$(FLAT_RUNS),$(call flat_run,$(run),$(FLAT_TIMING_DIR),1,$(if $(filter func,$(call flat_mode,$(run))),$(TOP_FUNC_SDC),$(TOP_SHIFT_SDC)))) \
	for run in $(FLAT_RUNS); do \
	    [ -f $(FLAT_TIMING_DIR)/$$run.summary ] && sed "s/^/    $$run /" $(FLAT_TIMING_DIR)/$$run.summary; \
	done; \
	$(call budget_check,$(FLAT_TIMING_DIR),$(BUDGET_SDC),$(FLAT_TIMING_DIR)) > /dev/null || failed=1; \
	tail -1 $(FLAT_TIMING_DIR)/budgets.txt; \
	exit $$failed

# The same script on the partition alone, beside the flow's own routed timing
# The func runs read the budget setting, so they give the partition's worst
# slack on each port group at those budgets (func_<corner>.port_slack); the
# flow's own timing reads the partition's flow constraints.
flat-timing-quarter:
	@mkdir -p $(FLAT_TIMING_DIR)/quarter
	@failed=0; \
	$(foreach run,$(FLAT_RUNS),$(call flat_run,$(run),$(FLAT_TIMING_DIR)/quarter,0,$(if $(filter func,$(call flat_mode,$(run))),$(BUDGET_SDC),$(QUARTER_SHIFT_SDC)))) \
	for corner in $(SLOW_CORNER) $(FAST_CORNER); do \
	    [ -f $(FLAT_TIMING_DIR)/quarter/func_$$corner.port_slack ] && sed "s/^/    func_$$corner /" $(FLAT_TIMING_DIR)/quarter/func_$$corner.port_slack; \
	done; \
	for run in $(FLAT_RUNS); do \
	    [ -f $(FLAT_TIMING_DIR)/quarter/$$run.summary ] && awk -v run=$$run \
	        'NR == FNR {flat[$$1] = $$2; next} {printf "    %s %s %s: %s here, %s in the flow\n", run, $$1, $$2, flat[$$1 "_" $$2], $$3}' \
	        $(FLAT_TIMING_DIR)/quarter/$$run.summary $(QUARTER)/final/$$run.summary; \
	done; \
	exit $$failed

# Floorplan and scan check of a final layout, kept as a log for the targets
# $(call final_check,LEVEL,START_DEF,FINAL_DEF,LEFS,LOG)
define final_check
	@mkdir -p $(dir $5)
	@status=0; env CHECK_LEVEL=$1 CHECK_START_DEF=$2 CHECK_DEF=$3 CHECK_LEFS="$4" \
	    openroad -exit -no_init scripts/check_floorplan.tcl > $5 2>&1 || status=$$?; \
	echo "exit $$status" >> $5
endef

# Targets that sign-off does not judge across the levels
QUARTER_SIGNOFF_REPORT ?= $(BUILD)/signoff/tsp_quarter/report.json
TOP_FINAL_DEF ?= $(TSP)/final/tsp.def
TOP_LAYOUT_REPORT ?= $(TSP)/final/layout.txt
TOP_IR_DIR ?= $(TSP)/ir
QUARTER_CHAINS_REPORT ?= $(QUARTER)/place/chains.txt
TOP_CHAINS_REPORT ?= $(TSP)/place/chains.txt

# Power and static drop of the partition alone, as sign-off judges them
# A whole sign-off run of the partition gives the same report, which the targets take by default.
# The targets also compare the partition power that the top's drop analysis assumed with it.
ir-quarter: $(QUARTER_FINAL).def
	signoff run signoff/tsp_quarter.toml --only power,ir -j $(THREADS) --out $(BUILD)/signoff_ir_quarter

targets: $(TSP)/ir/VDD.voltage.csv
	$(call final_check,quarter,$(QUARTER)/scan/scan.def,$(QUARTER_FINAL).def,,$(TARGETS_DIR)/check_quarter.log)
	$(call final_check,top,$(TSP)/floorplan/floorplan.def,$(TOP_FINAL_DEF),$(TSP_MACRO_LEFS),$(TARGETS_DIR)/check_top.log)
	python3 scripts/targets.py --out $(TARGETS_DIR)/targets.txt \
	    --quarter-layout $(QUARTER)/final/layout.txt --top-layout $(TOP_LAYOUT_REPORT) \
	    --quarter-lef $(QUARTER)/views/tsp_quarter.lef --quarter-def $(QUARTER_FINAL).def \
	    --top-def $(TOP_FINAL_DEF) --macro-lefs $(TSP_MACRO_LEFS) --floorplan-doc doc/floorplan.rst \
	    --quarter-check $(TARGETS_DIR)/check_quarter.log --top-check $(TARGETS_DIR)/check_top.log \
	    --quarter-chains $(QUARTER_CHAINS_REPORT) --top-chains $(TOP_CHAINS_REPORT) \
	    --flat-summaries $(foreach run,$(FLAT_RUNS),$(FLAT_TIMING_DIR)/$(run).summary) \
	    --top-ir $(TOP_IR_DIR) --quarter-signoff $(QUARTER_SIGNOFF_REPORT)
	python3 scripts/power_target.py $(TOP_SIGNOFF_REPORT)

# Power of the block on the sign-off workload, from the top's sign-off run
# The power check alone gives the same report.
TOP_SIGNOFF_REPORT ?= $(BUILD)/signoff/tsp/report.json

power-tsp: $(TSP_FINAL).def
	signoff run signoff/tsp.toml --only power -j $(THREADS) --out $(BUILD)/signoff_power_tsp

# The power target must fail on release 1.1's figure, and for that reason alone
POWER_BAD_REPORT = tests/fixtures/power_release_1_1.json

targets-power-bad:
	@status=0; python3 scripts/power_target.py $(POWER_BAD_REPORT) > $(BUILD)/power_target_bad.txt 2>&1 || status=$$?; \
	cat $(BUILD)/power_target_bad.txt; \
	if [ $$status -eq 1 ] && grep -q "^FAIL power_target: 209.895 mW against at most" $(BUILD)/power_target_bad.txt; then \
	    echo "targets-power-bad: release 1.1's figure failed as it must"; \
	else \
	    echo "targets-power-bad: exit $$status, not a miss of the target, so the check does not see it"; exit 1; \
	fi

.PHONY: ir-quarter flat-timing flat-timing-quarter targets power-tsp targets-power-bad
