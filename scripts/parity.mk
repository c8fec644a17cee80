# Release 2.3: PARITY_ERRORS, patched copies of the RTL, the model and the bench

# rtl/ and tb/ stay as released. make applies the patches of eco/parity_errors to copies under
# $(PARITY_DIR), and the patched bench runs every test of the locked bench and its own.
PARITY_SRC = eco/parity_errors
PARITY_DIR = $(BUILD)/eco/parity_errors
PARITY_PATCHES = $(PARITY_SRC)/rtl.patch $(PARITY_SRC)/model.patch $(PARITY_SRC)/tb.patch
PARITY_TESTS = workload:1 random:1 random:2 random:3 regs:1 resets:1 irregular:1 review:1 counters:1 \
               counter_order:1 counter_resets:1 parity:1

.PHONY: parity-sources parity-sim parity-sim-bad

# Copy the sources and apply the patches; a patch that does not apply cleanly stops the build
$(PARITY_DIR)/sources.sha: $(RTL_FILES) $(wildcard tb/*.sv tb/macros/*.v) $(PARITY_PATCHES) FORCE
	$(call stamp,PARITY_PATCHES)

$(PARITY_DIR)/src/rtl/tsp.sv: $(PARITY_DIR)/sources.sha
	rm -rf $(PARITY_DIR)/src
	mkdir -p $(PARITY_DIR)/src
	cp -r rtl tb $(PARITY_DIR)/src/
	for patch in $(PARITY_PATCHES); do \
	    patch -p1 -d $(PARITY_DIR)/src --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	touch $@

parity-sources: $(PARITY_DIR)/src/rtl/tsp.sv

# Run the bench of one source folder on the given tests
# $(call parity_run,SRC_DIR,RUN_DIR,NAME,TESTS) passes only when every test ends in BENCH PASS.
define parity_run
mkdir -p $2; \
rtl="$1/rtl/tsp_pkg.sv $$(ls $1/rtl/*.sv | grep -v '/tsp_pkg\.sv$$' | sort)"; \
{ echo "+define+FUNCTIONAL"; echo "+define+UNIT_DELAY="; \
  printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $$rtl $1/tb/tsp_model.sv $1/tb/tsp_tb.sv; } > $2/files.f; \
failed=0; \
for entry in $4; do \
    test=$${entry%%:*}; seed=$${entry##*:}; log=$2/$$test.$$seed.log; status=0; \
    $(subst {top},tsp_tb,$(subst {files},$2/files.f,$(SIMULATE_LIST))) +test=$$test +seed=$$seed +period_ns=8.91 \
        > $$log 2>&1 || status=$$?; \
    if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
        echo "$3: test=$$test seed=$$seed BENCH PASS"; \
    else \
        echo "$3: test=$$test seed=$$seed FAIL (exit $$status), log in $$log"; failed=1; \
    fi; \
done;
endef

parity-sim: $(PARITY_DIR)/src/rtl/tsp.sv
	@$(call parity_run,$(PARITY_DIR)/src,$(PARITY_DIR)/sim,parity-sim,$(PARITY_TESTS)) exit $$failed

# The new tests on release 2.2's RTL with the patched model and bench, where 0xF28 is unmapped
# and they must fail
parity-sim-bad: $(PARITY_DIR)/src/rtl/tsp.sv
	@rm -rf $(PARITY_DIR)/bad; mkdir -p $(PARITY_DIR)/bad/src
	@cp -r rtl $(PARITY_DIR)/bad/src/rtl; cp -r $(PARITY_DIR)/src/tb $(PARITY_DIR)/bad/src/tb
	@$(call parity_run,$(PARITY_DIR)/bad/src,$(PARITY_DIR)/bad/sim,parity-sim-bad,parity:1) \
	if [ $$failed -eq 1 ] && grep -q "BENCH FAIL" $(PARITY_DIR)/bad/sim/parity.1.log; then \
	    echo "parity-sim-bad: the new tests fail on release 2.2's RTL, as they must"; \
	else \
	    echo "parity-sim-bad: FAIL the new tests do not fail on release 2.2's RTL"; exit 1; \
	fi
