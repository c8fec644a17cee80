# Spare islands of the top

SPARES_DIR = $(BUILD)/checks/spares
SPARE_PLAN = flow/spare_plan.txt

# Map of every spare in the routed top, with its type, island, place and connections
$(SPARES_DIR)/spare_map.txt: $(TSP_FINAL).odb scripts/spare_map.tcl
	@mkdir -p $(@D)
	env SPARE_DB=$(TSP_FINAL).odb SPARE_MAP=$@ $(LAYOUT) scripts/spare_map.tcl > $(SPARES_DIR)/spare_map.log 2>&1 \
	    || { tail -5 $(SPARES_DIR)/spare_map.log; exit 1; }
	@grep "^spare map:" $(SPARES_DIR)/spare_map.log

spares-map: $(SPARES_DIR)/spare_map.txt

# Counts by type and island, places, ties and chains against the plan
spares-check: $(SPARES_DIR)/spare_map.txt $(SPARE_PLAN) scripts/spare_check.py
	python3 scripts/spare_check.py --plan $(SPARE_PLAN) --map $<

# The check on a copy of the routed top in which the tie step ran over the islands, where it must
# fail on the buffers and inverters that the step removed
spares-check-bad: $(TSP_FINAL).odb $(SPARE_PLAN) scripts/spare_check.py scripts/spare_map.tcl tests/cases/spares_tie_step.tcl
	@rm -rf $(SPARES_DIR)/bad; mkdir -p $(SPARES_DIR)/bad
	@echo "spares-check-bad: running the tie step over the spare islands"
	@env SPARE_DB=$(TSP_FINAL).odb SPARE_BAD_DB=$(SPARES_DIR)/bad/tsp.odb $(LAYOUT) tests/cases/spares_tie_step.tcl \
	    > $(SPARES_DIR)/bad/tie_step.log 2>&1 || { tail -5 $(SPARES_DIR)/bad/tie_step.log; exit 1; }
	@grep "^ties:" $(SPARES_DIR)/bad/tie_step.log
	@env SPARE_DB=$(SPARES_DIR)/bad/tsp.odb SPARE_MAP=$(SPARES_DIR)/bad/spare_map.txt $(LAYOUT) scripts/spare_map.tcl \
	    > $(SPARES_DIR)/bad/spare_map.log 2>&1 || { tail -5 $(SPARES_DIR)/bad/spare_map.log; exit 1; }
	@status=0; python3 scripts/spare_check.py --plan $(SPARE_PLAN) --map $(SPARES_DIR)/bad/spare_map.txt \
	    > $(SPARES_DIR)/bad/check.out 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -qE '^spare check: FAIL island [a-z0-9]+ has 0 (inv_2|buf_8|buf_16) against [1-9]' $(SPARES_DIR)/bad/check.out; then \
	    echo "spares-check-bad: the check failed as it must:"; grep -E "^spare check: FAIL" $(SPARES_DIR)/bad/check.out | tail -4 | sed 's/^/    /'; \
	else \
	    echo "spares-check-bad: the check gave exit $$status, see $(SPARES_DIR)/bad/check.out"; exit 1; \
	fi

.PHONY: spares-map spares-check spares-check-bad
