# ============================================================================
# checks.mk
# Scan shift, scan path and reset checks with bad cases
# ============================================================================

CHECKS_OUT := $(BUILD)/checks
CASES_OUT  := $(CHECKS_OUT)/cases

.PHONY: check-scan-shift check-scan-shift-tile check-scan-shift-top check-scan-shift-tile-place \
  check-scan-shift-top-model check-scan-paths \
  check-scan-paths-tile check-scan-paths-top check-reset-x check-own-cases check-mutant-proofs \
  check-mutant-proof-case check-bus-slew check-bus-slew-case check-stall check-stall-case

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

# Both levels are shifted on their final databases, because the clock tree,
# the hold repair and the eco all edit scan paths after placement. The top
# runs with the tile's hand-off netlist in each of its 16 tiles, which
# takes about 20 minutes.
check-scan-shift: check-scan-shift-tile check-scan-shift-top

check-scan-shift-tile: $(BUILD)/rdr_tile/6_final.odb
	BUILD=$(BUILD) scripts/scan_shift.sh rdr_tile

check-scan-shift-top: $(BUILD)/tulle_rdr/6_final.odb $(BUILD)/rdr_tile/final_views/rdr_tile.v
	BUILD=$(BUILD) scripts/scan_shift.sh tulle_rdr

# Short runs
# The placed tile's run is the one for CI, whose flow stops at placement.
# The top's model run puts a stand-in of the tile's chain lengths in each
# tile, so that it checks the top's own chains in about a minute.
check-scan-shift-tile-place: $(BUILD)/rdr_tile/4_place.odb
	BUILD=$(BUILD) SCAN_ODB=$< SCAN_OUT=$(CHECKS_OUT)/scan_rdr_tile_place scripts/scan_shift.sh rdr_tile

check-scan-shift-top-model: $(BUILD)/tulle_rdr/6_final.odb $(BUILD)/rdr_tile/4_place.odb
	BUILD=$(BUILD) SCAN_TILES=model scripts/scan_shift.sh tulle_rdr

# ----------------------------------------------------------------------------
# Scan port paths
# ----------------------------------------------------------------------------

# The functional multicycle paths of the scan ports rest on these cones,
# so each level is held to them on the database that sign-off times.
SCAN_PATHS_STAGE ?= 6_final

check-scan-paths: check-scan-paths-tile check-scan-paths-top

check-scan-paths-tile: $(BUILD)/rdr_tile/$(SCAN_PATHS_STAGE).odb
	CHECK_ARGS='-placed $<' $(OPENROAD) scripts/check_scan_paths.tcl

check-scan-paths-top: $(BUILD)/tulle_rdr/$(SCAN_PATHS_STAGE).odb
	CHECK_ARGS='-placed $<' $(OPENROAD) scripts/check_scan_paths.tcl

# ----------------------------------------------------------------------------
# Equivalence of the surviving mutants
# ----------------------------------------------------------------------------

check-mutant-proofs:
	BUILD=$(BUILD) tests/formal/coef_eval_mutants.sh
	BUILD=$(BUILD) tests/formal/pix_taken_mutant.sh
	BUILD=$(BUILD) tests/formal/tile_mutants.sh

# Issue counters that never advance must fail their miter, and so must a
# gather that takes the results only in the second cycle in which the tiles
# show them, because the stuck tiles show them for one cycle. A column count
# that steps by two reaches column 2 and must give a counterexample to the
# column miter of the tile's survivors.
check-mutant-proof-case:
	@mkdir -p $(CASES_OUT)
	@BUILD=$(BUILD) MUTANT_OUT=$(CASES_OUT)/issue_hold tests/formal/coef_eval_mutants.sh \
	  tests/cases/coef_eval_issue_hold.patch:issue_run_miter > $(CASES_OUT)/issue_hold.log 2>&1; \
	  status=$$?; grep -E "FAIL" $(CASES_OUT)/issue_hold.log | head -2; \
	  if [ $$status -ne 0 ] && grep -q "issue_hold against issue_run_miter: FAIL" $(CASES_OUT)/issue_hold.log; then \
	    echo "coef_eval_issue_hold: caught"; else echo "coef_eval_issue_hold: not caught"; exit 1; fi
	@BUILD=$(BUILD) MUTANT_OUT=$(CASES_OUT)/late_take tests/formal/pix_taken_mutant.sh \
	  tests/cases/spine_pix_taken_late_take.patch > $(CASES_OUT)/late_take.log 2>&1; \
	  status=$$?; grep -E "FAIL" $(CASES_OUT)/late_take.log | head -2; \
	  if [ $$status -ne 0 ] && grep -q "late_take against pix_taken_miter: FAIL, counterexample" $(CASES_OUT)/late_take.log; then \
	    echo "spine_pix_taken_late_take: caught"; else echo "spine_pix_taken_late_take: not caught"; exit 1; fi
	@BUILD=$(BUILD) MUTANT_OUT=$(CASES_OUT)/column_skip tests/formal/tile_mutants.sh \
	  tests/cases/coef_eval_column_skip.patch:issue_column_miter > $(CASES_OUT)/column_skip.log 2>&1; \
	  status=$$?; grep -E "FAIL" $(CASES_OUT)/column_skip.log | head -2; \
	  if [ $$status -ne 0 ] && grep -q "column_skip against issue_column_miter: FAIL, counterexample" $(CASES_OUT)/column_skip.log; then \
	    echo "coef_eval_column_skip: caught"; else echo "coef_eval_column_skip: not caught"; exit 1; fi

# ----------------------------------------------------------------------------
# Four-state reset of the top RTL
# ----------------------------------------------------------------------------

check-reset-x:
	BUILD=$(BUILD) scripts/reset_x.sh

# ----------------------------------------------------------------------------
# Stalled window of the testbench
# ----------------------------------------------------------------------------

# The stall run on the RTL with the check that every tile clock gate stays
# closed. The bench itself checks the held render beat and the closed mask
# stream.
check-stall:
	BUILD=$(BUILD) scripts/stall_check.sh

# Each case must fail the stall run on its own check. The other runs of the
# bench pass all three. mac_array_product_gate_open keeps the product gate
# of tile 11 open. parser_read_no_hold lets msk_ready rise behind a waiting
# REG_READ. out_fifo_valid_needs_ready offers a beat only while rnd_ready
# is 1.
check-stall-case:
	@mkdir -p $(CASES_OUT)
	@BUILD=$(BUILD) STALL_OUT=$(CASES_OUT)/product_gate STALL_PATCH=tests/cases/mac_array_product_gate_open.patch \
	  scripts/stall_check.sh > $(CASES_OUT)/product_gate.log 2>&1; status=$$?; \
	  grep -E "^BENCH FAIL|^STALL CHECK" $(CASES_OUT)/product_gate.log; \
	  if [ $$status -ne 0 ] && grep -q '^BENCH FAIL test=stall .*: stalled window: clock gate u_mac_array.u_product_gate of tile 11 is enabled' \
	    $(CASES_OUT)/product_gate.log; then \
	    echo "mac_array_product_gate_open: caught"; else echo "mac_array_product_gate_open: not caught"; exit 1; fi
	@BUILD=$(BUILD) STALL_OUT=$(CASES_OUT)/read_no_hold STALL_PATCH=tests/cases/parser_read_no_hold.patch \
	  scripts/stall_check.sh > $(CASES_OUT)/read_no_hold.log 2>&1; status=$$?; \
	  grep -E "^BENCH FAIL|^STALL CHECK" $(CASES_OUT)/read_no_hold.log; \
	  if [ $$status -ne 0 ] && grep -q '^BENCH FAIL test=stall .*: stalled window: msk_ready is 1 while a register read waits' \
	    $(CASES_OUT)/read_no_hold.log; then \
	    echo "parser_read_no_hold: caught"; else echo "parser_read_no_hold: not caught"; exit 1; fi
	@BUILD=$(BUILD) STALL_OUT=$(CASES_OUT)/valid_needs_ready STALL_PATCH=tests/cases/out_fifo_valid_needs_ready.patch \
	  scripts/stall_check.sh > $(CASES_OUT)/valid_needs_ready.log 2>&1; status=$$?; \
	  grep -E "^BENCH FAIL|^STALL CHECK" $(CASES_OUT)/valid_needs_ready.log; \
	  if [ $$status -ne 0 ] && grep -q '^BENCH FAIL test=stall .*: stalled window: rnd_valid is 0 with the output queue full' \
	    $(CASES_OUT)/valid_needs_ready.log; then \
	    echo "out_fifo_valid_needs_ready: caught"; else echo "out_fifo_valid_needs_ready: not caught"; exit 1; fi

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------

# Each case must fail its check for the planted reason and no other. The
# three scan shift cases run on the routed tile, as the check does.
# rdr_tile_scan_skip leaves the first flop of chain 3 out of its chain.
# scan_en_early changes scan_en five cycles before the first shift edge.
# scan_in_early drives the first scan bits five cycles before it, and
# rdr_tile_scan_enable moves the SE pin of chain 0's first flop to rst_n
# in the placed tile.
SCAN_SKIP_ODB := $(CASES_OUT)/rdr_tile_scan_skip.odb

check-own-cases: $(BUILD)/rdr_tile/6_final.odb $(BUILD)/rdr_tile/4_place.odb
	@mkdir -p $(CASES_OUT)
	@SCAN_BAD_IN=$(BUILD)/rdr_tile/6_final.odb SCAN_BAD_OUT=$(SCAN_SKIP_ODB) openroad -no_init -no_splash -threads 1 -exit \
	  tests/cases/rdr_tile_scan_skip.tcl > $(CASES_OUT)/scan_skip_edit.log 2>&1 \
	  || { tail -3 $(CASES_OUT)/scan_skip_edit.log; exit 1; }
	@BUILD=$(BUILD) SCAN_ODB=$(SCAN_SKIP_ODB) SCAN_OUT=$(CASES_OUT)/scan_skip \
	  scripts/scan_shift.sh rdr_tile > $(CASES_OUT)/scan_skip.log 2>&1; status=$$?; \
	  grep -E "FAIL" $(CASES_OUT)/scan_skip.log; \
	  if [ $$status -ne 0 ] && [ "$$(grep -c ' FAIL first' $(CASES_OUT)/scan_skip.log)" -eq 1 ] \
	    && grep -q '^3 .* FAIL first' $(CASES_OUT)/scan_skip.log; then \
	    echo "rdr_tile_scan_skip: caught"; else echo "rdr_tile_scan_skip: not caught"; exit 1; fi
	@BUILD=$(BUILD) SCAN_OUT=$(CASES_OUT)/scan_en_early SCAN_PLUSARGS=+scan_en_settle=5 \
	  scripts/scan_shift.sh rdr_tile > $(CASES_OUT)/scan_en_early.log 2>&1; status=$$?; \
	  grep -E "^PROTOCOL|FAIL" $(CASES_OUT)/scan_en_early.log | head -3; \
	  if [ $$status -ne 0 ] && grep -q '^PROTOCOL' $(CASES_OUT)/scan_en_early.log \
	    && ! grep -q ' FAIL first' $(CASES_OUT)/scan_en_early.log; then \
	    echo "scan_en_early: caught"; else echo "scan_en_early: not caught"; exit 1; fi
	@BUILD=$(BUILD) SCAN_OUT=$(CASES_OUT)/scan_in_early SCAN_PLUSARGS=+scan_in_lead=5 \
	  scripts/scan_shift.sh rdr_tile > $(CASES_OUT)/scan_in_early.log 2>&1; status=$$?; \
	  grep -E "^PROTOCOL|FAIL" $(CASES_OUT)/scan_in_early.log | head -3; \
	  if [ $$status -ne 0 ] && grep -q '^PROTOCOL scan_in changed' $(CASES_OUT)/scan_in_early.log \
	    && ! grep -qE '^PROTOCOL (shift edge|scan_en)| FAIL first' $(CASES_OUT)/scan_in_early.log; then \
	    echo "scan_in_early: caught"; else echo "scan_in_early: not caught"; exit 1; fi
	@CHECK_ARGS='-placed $(BUILD)/rdr_tile/4_place.odb -plant tests/cases/rdr_tile_scan_enable.tcl' $(OPENROAD) scripts/check_scan_paths.tcl \
	  > $(CASES_OUT)/scan_enable.log 2>&1; status=$$?; \
	  grep -E "FAIL" $(CASES_OUT)/scan_enable.log; \
	  if [ $$status -ne 0 ] && [ "$$(grep -c '^FAIL' $(CASES_OUT)/scan_enable.log)" -eq 1 ] \
	    && grep -q '^FAIL   scan_in loads .*not enabled by scan_en' $(CASES_OUT)/scan_enable.log; then \
	    echo "rdr_tile_scan_enable: caught"; else echo "rdr_tile_scan_enable: not caught"; exit 1; fi
	@BUILD=$(BUILD) RESET_OUT=$(CASES_OUT)/reset_x RESET_PATCH=tests/cases/tulle_rdr_reset_x.patch \
	  scripts/reset_x.sh > $(CASES_OUT)/reset_x.log 2>&1; status=$$?; \
	  grep -E "FAIL" $(CASES_OUT)/reset_x.log; \
	  if [ $$status -ne 0 ] && grep -q '^rnd_valid .* FAIL' $(CASES_OUT)/reset_x.log; then \
	    echo "tulle_rdr_reset_x: caught"; else echo "tulle_rdr_reset_x: not caught"; exit 1; fi

# ----------------------------------------------------------------------------
# Slew on the routed bus
# ----------------------------------------------------------------------------

# The bad case loads every bus_out pin with 5 pF, so the drivers of the pins
# must break the slew limit.
BUS_SLEW_ENV := THREADS=$(tulle_rdr_THREADS) LEVEL=tulle_rdr BUILD_DIR=$(BUILD)/tulle_rdr \
  CONFIG=flow/tulle_rdr/config.tcl

check-bus-slew: $(BUILD)/tulle_rdr/6_final.odb
	@mkdir -p $(CHECKS_OUT)
	@$(BUS_SLEW_ENV) $(call level_openroad,tulle_rdr) scripts/check_bus_slew.tcl \
	  > $(CHECKS_OUT)/bus_slew.log 2>&1; status=$$?; \
	  grep -E "^(pass|FAIL) |^bus nets|BUS SLEW|FLOW-ERROR" $(CHECKS_OUT)/bus_slew.log; exit $$status

check-bus-slew-case: $(BUILD)/tulle_rdr/6_final.odb
	@mkdir -p $(CASES_OUT)
	@$(BUS_SLEW_ENV) BUS_SLEW_SDC=tests/cases/tulle_rdr_bus_heavy_load.sdc \
	  $(call level_openroad,tulle_rdr) scripts/check_bus_slew.tcl > $(CASES_OUT)/bus_slew.log 2>&1; \
	  status=$$?; grep -E "^(pass|FAIL) |BUS SLEW" $(CASES_OUT)/bus_slew.log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL   worst bus slew .* on bus_out' $(CASES_OUT)/bus_slew.log; then \
	    echo "tulle_rdr_bus_heavy_load: caught"; else echo "tulle_rdr_bus_heavy_load: not caught"; exit 1; fi

# ----------------------------------------------------------------------------
# Clock tree picture
# ----------------------------------------------------------------------------

# Clock nets and buffers of the top's tree over its macros: trunk and own
# drivers in red, the tree builder's nets in blue, last hops light blue.
.PHONY: tulle_rdr-clock-picture
tulle_rdr-clock-picture: $(BUILD)/tulle_rdr/5_cts.odb
	@CLOCK_DB=$< CLOCK_DUMP=$(BUILD)/tulle_rdr/reports/clock_tree.txt $(OPENROAD) scripts/clock_tree_dump.tcl \
	  > $(BUILD)/tulle_rdr/logs/clock_tree_dump.log 2>&1 || { tail -3 $(BUILD)/tulle_rdr/logs/clock_tree_dump.log; exit 1; }
	python3 scripts/clock_tree_picture.py $(BUILD)/tulle_rdr/reports/clock_tree.txt \
	  $(BUILD)/tulle_rdr/reports/clock_tree.png
