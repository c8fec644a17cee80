# SHIFT writes during an event

SHIFT_WRITE_DIR = $(BUILD)/shift_write
SHIFT_WRITE_BENCH = tests/cases/shift_write_tb.sv
SHIFT_WRITE_MODEL = tb/tsp_model.sv

.PHONY: shift-write-sim shift-write-sim-bad

# Run the bench, four-state, on the RTL of one folder
# $(call shift_write_run,RTL_DIR,RUN_DIR,NAME) takes the kit's cell models for the clock gates, the
# SRAM models of tb/macros and the reference model, and passes only on BENCH PASS without BENCH FAIL.
define shift_write_run
rm -rf $2; mkdir -p $2; \
rtl="$1/tsp_pkg.sv $$(ls $1/*.sv 2>/dev/null | grep -v '/tsp_pkg\.sv$$' | sort)"; \
for file in $(CELL_MODELS) $(SRAM_MODELS) $$rtl $(SHIFT_WRITE_MODEL) $(SHIFT_WRITE_BENCH); do \
    [ -f $$file ] || { echo "$3: FAIL $$file is missing"; exit 1; }; \
done; \
{ echo "+define+FUNCTIONAL"; echo "+define+UNIT_DELAY="; \
  printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $$rtl $(SHIFT_WRITE_MODEL) $(SHIFT_WRITE_BENCH); } > $2/files.f; \
echo "$3: $$(echo $$rtl | wc -w) RTL files from $1, log in $2/run.log"; \
start=$$(date +%s); status=0; \
$(subst {top},shift_write_tb,$(subst {files},$2/files.f,$(SIMULATE_LIST))) > $2/run.log 2>&1 || status=$$?; \
grep -E "^shift write: (P =|range|case [0-9])" $2/run.log; \
echo "$3: simulation exit $$status after $$(( $$(date +%s) - start )) s"; \
if grep -q "BENCH FAIL" $2/run.log; then grep "BENCH FAIL" $2/run.log; exit 1; fi; \
if [ $$status -ne 0 ]; then tail -20 $2/run.log; echo "$3: FAIL the simulation stopped with an error"; exit 1; fi; \
grep -qx "BENCH PASS" $2/run.log || { tail -5 $2/run.log; echo "$3: FAIL no BENCH PASS"; exit 1; }; \
echo "$3: BENCH PASS"
endef

shift-write-sim: $(SHIFT_WRITE_BENCH) $(SHIFT_WRITE_MODEL)
	@$(call shift_write_run,rtl,$(SHIFT_WRITE_DIR)/run,shift-write-sim)

# The bench on a copy of rtl/ whose confirmation registers load in every cycle, where it must fail
# Loading in every cycle lets a quarter's own columns and its neighbors' copies of the edge columns
# come from two values of a SHIFT entry, so the sweep must find a record that is neither legal one.
SHIFT_WRITE_BAD = $(SHIFT_WRITE_DIR)/confirm_every_cycle
SHIFT_WRITE_FILE = quarter_triplet.sv
SHIFT_WRITE_HOLD = if (capture)
SHIFT_WRITE_LOAD = if (1'b1)

shift-write-sim-bad: $(SHIFT_WRITE_BENCH) $(SHIFT_WRITE_MODEL) scripts/mutate_rtl.py
	@rm -rf $(SHIFT_WRITE_BAD); mkdir -p $(SHIFT_WRITE_BAD)
	@cp -r rtl $(SHIFT_WRITE_BAD)/rtl
	@places=$$(grep -nF "$(SHIFT_WRITE_HOLD)" rtl/$(SHIFT_WRITE_FILE) | cut -d: -f1); \
	if [ $$(echo "$$places" | grep -c .) -ne 1 ]; then \
	    echo "shift-write-sim-bad: FAIL '$(SHIFT_WRITE_HOLD)' stands on $$(echo "$$places" | grep -c .) lines of rtl/$(SHIFT_WRITE_FILE), not one"; exit 1; \
	fi; \
	python3 scripts/mutate_rtl.py rtl/$(SHIFT_WRITE_FILE) --line $$places --old "$(SHIFT_WRITE_HOLD)" \
	    --new "$(SHIFT_WRITE_LOAD)" -o $(SHIFT_WRITE_BAD)/rtl/$(SHIFT_WRITE_FILE) || exit 1; \
	diff rtl/$(SHIFT_WRITE_FILE) $(SHIFT_WRITE_BAD)/rtl/$(SHIFT_WRITE_FILE) > $(SHIFT_WRITE_BAD)/edit.diff; \
	if [ "$$(head -1 $(SHIFT_WRITE_BAD)/edit.diff)" != "$${places}c$${places}" ] || [ $$(grep -c '' $(SHIFT_WRITE_BAD)/edit.diff) -ne 4 ]; then \
	    cat $(SHIFT_WRITE_BAD)/edit.diff; echo "shift-write-sim-bad: FAIL the edit changed more than line $$places"; exit 1; \
	fi; \
	for file in $$(ls rtl); do \
	    [ $$file = $(SHIFT_WRITE_FILE) ] || cmp -s rtl/$$file $(SHIFT_WRITE_BAD)/rtl/$$file \
	        || { echo "shift-write-sim-bad: FAIL the copy of $$file differs from rtl/"; exit 1; }; \
	done; \
	sed -n '2p;4p' $(SHIFT_WRITE_BAD)/edit.diff
	@echo "shift-write-sim-bad: running the bench on the copy, log in $(SHIFT_WRITE_BAD)/sim.log"
	@if ( $(call shift_write_run,$(SHIFT_WRITE_BAD)/rtl,$(SHIFT_WRITE_BAD)/run,shift-write-sim-bad) ) > $(SHIFT_WRITE_BAD)/sim.log 2>&1; then \
	    cat $(SHIFT_WRITE_BAD)/sim.log; echo "shift-write-sim-bad: FAIL the bench passes confirmation registers that load in every cycle"; exit 1; \
	elif grep -q "^BENCH FAIL first mismatch: " $(SHIFT_WRITE_BAD)/run/run.log \
	    && [ "$$(grep "^BENCH" $(SHIFT_WRITE_BAD)/run/run.log | tail -1)" = "BENCH FAIL" ]; then \
	    grep -E "^shift write: case [0-9]|^BENCH FAIL" $(SHIFT_WRITE_BAD)/run/run.log; \
	    echo "shift-write-sim-bad: the sweep finds a record that is neither legal one, as it must"; \
	else \
	    tail -5 $(SHIFT_WRITE_BAD)/sim.log; echo "shift-write-sim-bad: FAIL no sweep mismatch on confirmation registers that load in every cycle"; exit 1; \
	fi
