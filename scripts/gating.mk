# Clock gating bench of the top

GATING_DIR = $(BUILD)/gating
GATING_BENCH = tests/cases/clock_gating_tb.sv
GATING_SEED ?= 1

.PHONY: gating-sim gating-sim-bad

# Run the bench, four-state, on the RTL of one folder
# $(call gating_run,RTL_DIR,RUN_DIR,NAME) takes the kit's cell models for the clock gates and
# the SRAM models of tb/macros, and passes only on BENCH PASS without BENCH FAIL.
define gating_run
rm -rf $2; mkdir -p $2; \
rtl="$1/tsp_pkg.sv $$(ls $1/*.sv | grep -v '/tsp_pkg\.sv$$' | sort)"; \
for file in $(CELL_MODELS) $(SRAM_MODELS) $$rtl $(GATING_BENCH); do \
    [ -f $$file ] || { echo "$3: FAIL $$file is missing"; exit 1; }; \
done; \
{ echo "+define+FUNCTIONAL"; echo "+define+UNIT_DELAY="; \
  printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $$rtl $(GATING_BENCH); } > $2/files.f; \
echo "$3: $$(echo $$rtl | wc -w) RTL files from $1, seed $(GATING_SEED), log in $2/run.log"; \
start=$$(date +%s); status=0; \
$(subst {top},clock_gating_tb,$(subst {files},$2/files.f,$(SIMULATE_LIST))) +seed=$(GATING_SEED) \
    > $2/run.log 2>&1 || status=$$?; \
grep -E "^(clock gating|check [0-9])" $2/run.log; \
echo "$3: simulation exit $$status after $$(( $$(date +%s) - start )) s"; \
if grep -q "BENCH FAIL" $2/run.log; then grep "BENCH FAIL" $2/run.log; exit 1; fi; \
if [ $$status -ne 0 ]; then tail -20 $2/run.log; echo "$3: FAIL the simulation stopped with an error"; exit 1; fi; \
grep -qx "BENCH PASS" $2/run.log || { tail -5 $2/run.log; echo "$3: FAIL no BENCH PASS"; exit 1; }; \
echo "$3: BENCH PASS"
endef

gating-sim: $(GATING_BENCH)
	@$(call gating_run,rtl,$(GATING_DIR)/run,gating-sim)

# Two faulty copies of rtl/, on which the bench must fail
# The first drops the cycle after an access from every SRAM port's gate, so that a port stops
# with its access latched, and check 1 must fail. The second enables the stub-word queue's gate
# in every cycle, and check 2 must fail on that group. Each edit must change the lines it names.
GATING_BAD_AFTER = $(GATING_DIR)/no_cycle_after
GATING_BAD_QUEUE = $(GATING_DIR)/queue_always_on

gating-sim-bad: $(GATING_BENCH)
	@rm -rf $(GATING_BAD_AFTER) $(GATING_BAD_QUEUE); mkdir -p $(GATING_BAD_AFTER) $(GATING_BAD_QUEUE)
	@cp -r rtl $(GATING_BAD_AFTER)/rtl
	@cp -r rtl $(GATING_BAD_QUEUE)/rtl
	@sed -i -E 's/(\.enable\([^)]*) \| (port0_after|port1_after|write_after|read_after)/\1/' \
	    $(GATING_BAD_AFTER)/rtl/sram_512x32.sv $(GATING_BAD_AFTER)/rtl/sram_256x32.sv
	@for file in sram_512x32 sram_256x32; do \
	    changed=$$(diff rtl/$$file.sv $(GATING_BAD_AFTER)/rtl/$$file.sv | grep -c '^>'); \
	    if [ $$changed -ne 2 ]; then echo "gating-sim-bad: FAIL the edit changed $$changed lines of $$file.sv, not 2"; exit 1; fi; \
	done
	@perl -0pi -e 's/(clock_gate u_queue_gate \([^;]*?\.enable\()[^;]*?(\),\s*\n\s*\.test_enable)/$${1}1'"'"'b1$$2/s or exit 1' \
	    $(GATING_BAD_QUEUE)/rtl/tsp_readout.sv || { echo "gating-sim-bad: FAIL the queue gate's enable was not found"; exit 1; }
	@changed=$$(diff rtl/tsp_readout.sv $(GATING_BAD_QUEUE)/rtl/tsp_readout.sv | grep -c '^>'); \
	if [ $$changed -lt 1 ]; then echo "gating-sim-bad: FAIL the queue edit changed nothing"; exit 1; fi
	@echo "gating-sim-bad: copies written, SRAM ports without the cycle after and a queue gate always enabled"
	@blind=0; \
	if ( $(call gating_run,$(GATING_BAD_AFTER)/rtl,$(GATING_BAD_AFTER)/run,gating-sim-bad) ) > $(GATING_BAD_AFTER)/sim.log 2>&1; then \
	    echo "gating-sim-bad: FAIL the bench passes SRAM ports without the cycle after"; blind=1; \
	elif grep -q "^clock gating: check 1 FAIL" $(GATING_BAD_AFTER)/run/run.log && grep -q "^BENCH FAIL" $(GATING_BAD_AFTER)/run/run.log; then \
	    grep -m 3 "check 1 FAIL" $(GATING_BAD_AFTER)/run/run.log; grep -E "^check 1: |^BENCH FAIL" $(GATING_BAD_AFTER)/run/run.log; \
	    echo "gating-sim-bad: check 1 fails on SRAM ports without the cycle after, as it must"; \
	else \
	    tail -5 $(GATING_BAD_AFTER)/sim.log; echo "gating-sim-bad: FAIL no check 1 failure on SRAM ports without the cycle after"; blind=1; \
	fi; \
	if ( $(call gating_run,$(GATING_BAD_QUEUE)/rtl,$(GATING_BAD_QUEUE)/run,gating-sim-bad) ) > $(GATING_BAD_QUEUE)/sim.log 2>&1; then \
	    echo "gating-sim-bad: FAIL the bench passes a queue gate that is always enabled"; blind=1; \
	elif grep -q "^clock gating: check 2 FAIL .*stub-word queue clocked, but not required" $(GATING_BAD_QUEUE)/run/run.log \
	    && grep -q "^BENCH FAIL" $(GATING_BAD_QUEUE)/run/run.log; then \
	    grep -m 3 "check 2 FAIL" $(GATING_BAD_QUEUE)/run/run.log; grep -E "^check 2 stub-word queue|^BENCH FAIL" $(GATING_BAD_QUEUE)/run/run.log; \
	    echo "gating-sim-bad: check 2 fails on a queue gate that is always enabled, as it must"; \
	else \
	    tail -5 $(GATING_BAD_QUEUE)/sim.log; echo "gating-sim-bad: FAIL no check 2 failure of the queue on a queue gate that is always enabled"; blind=1; \
	fi; \
	exit $$blind
