# Free routing tracks of the routed top

# Release 2.3 routes eight wires on met2 to met4, with met5 held, from the mouths of channels A
# and B through the column gap to u_config's response register. The routed top must leave twice
# that many tracks free along the way.
TRACKS_DIR = $(BUILD)/checks/tracks
TRACKS_BAD_DIR = $(TRACKS_DIR)/blocked
TRACKS_DB ?= $(TSP)/final/tsp.odb
TRACKS_LIMIT = 16

.PHONY: tracks-check tracks-check-bad

# Count the free tracks of one database
# $(call tracks_run,DATABASE,REPORT,NAME) writes the log beside the report and sets status.
define tracks_run
echo "$3: counting free tracks on $1, log in $(basename $2).log"; \
start=$$(date +%s); status=0; \
env TRACKS_DB=$1 TRACKS_OUT=$2 TRACKS_LIMIT=$(TRACKS_LIMIT) $(LAYOUT) scripts/free_tracks.tcl \
    > $(basename $2).log 2>&1 || status=$$?; \
echo "$3: exit $$status after $$(( $$(date +%s) - start )) s";
endef

tracks-check: $(TRACKS_DB) scripts/free_tracks.tcl
	@mkdir -p $(TRACKS_DIR)
	@$(call tracks_run,$(TRACKS_DB),$(TRACKS_DIR)/free_tracks.txt,tracks-check) \
	if [ ! -f $(TRACKS_DIR)/free_tracks.txt ]; then \
	    tail -5 $(TRACKS_DIR)/free_tracks.log; echo "tracks-check: FAIL no report was written"; exit 1; \
	fi; \
	grep -E "^free tracks: (response|bottleneck|FAIL)" $(TRACKS_DIR)/free_tracks.txt | sed 's/^free tracks: /tracks-check: /'; \
	if [ $$status -eq 0 ] && grep -q "^free tracks: PASS" $(TRACKS_DIR)/free_tracks.txt; then \
	    echo "tracks-check: passed, report in $(TRACKS_DIR)/free_tracks.txt"; \
	else \
	    echo "tracks-check: FAIL, report in $(TRACKS_DIR)/free_tracks.txt"; exit 1; \
	fi

# The check on a copy whose column gap is blocked below the response register, where it must fail
# The copy's met2 and met4 are blocked across the gap for 20 um, so the last window below the
# register must have no free track and set the figure.
tracks-check-bad: $(TRACKS_DB) scripts/free_tracks.tcl tests/cases/free_tracks_blocked.tcl
	@rm -rf $(TRACKS_BAD_DIR); mkdir -p $(TRACKS_BAD_DIR)
	@echo "tracks-check-bad: writing the blocked copy, log in $(TRACKS_BAD_DIR)/blocked.log"
	@env TRACKS_DB=$(TRACKS_DB) TRACKS_BLOCKED_DB=$(TRACKS_BAD_DIR)/blocked.odb $(LAYOUT) tests/cases/free_tracks_blocked.tcl \
	    > $(TRACKS_BAD_DIR)/blocked.log 2>&1 \
	    || { tail -5 $(TRACKS_BAD_DIR)/blocked.log; echo "tracks-check-bad: FAIL the blocked copy was not written"; exit 1; }
	@sed -n 's/^blocked copy: /tracks-check-bad: /p' $(TRACKS_BAD_DIR)/blocked.log
	@$(call tracks_run,$(TRACKS_BAD_DIR)/blocked.odb,$(TRACKS_BAD_DIR)/free_tracks.txt,tracks-check-bad) \
	if [ $$status -eq 0 ]; then \
	    echo "tracks-check-bad: FAIL the check passes a column gap blocked below the response register"; exit 1; \
	elif grep -q "^free tracks: FAIL bottleneck 0 at gap_a_[0-9]* is below the limit" $(TRACKS_BAD_DIR)/free_tracks.txt; then \
	    grep -E "^gap_a_|^free tracks: FAIL" $(TRACKS_BAD_DIR)/free_tracks.txt | sed 's/^\(free tracks: \)*/tracks-check-bad: /'; \
	    echo "tracks-check-bad: the check fails on the blocked gap, as it must"; \
	else \
	    tail -5 $(TRACKS_BAD_DIR)/free_tracks.log; echo "tracks-check-bad: FAIL the check stopped for another reason"; exit 1; \
	fi
