# ============================================================================
# test.mk
# Checks that every landing runs
# ============================================================================

TEST_SIGNOFF_JOBS ?= 4
CI_OUT       := $(BUILD)/ci

.PHONY: test test-model test-signoff-top test-signoff-tile test-flow test-stall

test: test-model
	@mkdir -p $(CI_OUT)
	@$(MAKE) --no-print-directory -j 4 test-signoff-top test-signoff-tile test-flow test-stall

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------

test-model:
	python3 -m pytest -q model

# ----------------------------------------------------------------------------
# Sign-off groups on the sources
# ----------------------------------------------------------------------------

# The goals wait for the full run, because the die area goal needs the
# layout.
test-signoff-top:
	signoff run signoff/tulle_rdr.toml --only lock,design,bench,coverage,mutants,faults \
	  -j $(TEST_SIGNOFF_JOBS) --out $(CI_OUT)/tulle_rdr > $(CI_OUT)/tulle_rdr.log 2>&1; \
	  status=$$?; cat $(CI_OUT)/tulle_rdr.log; exit $$status

test-signoff-tile:
	signoff run signoff/rdr_tile.toml --only lock,design,bench,mutants \
	  -j $(TEST_SIGNOFF_JOBS) --out $(CI_OUT)/rdr_tile > $(CI_OUT)/rdr_tile.log 2>&1; \
	  status=$$?; cat $(CI_OUT)/rdr_tile.log; exit $$status

# ----------------------------------------------------------------------------
# Stalled window of the testbench
# ----------------------------------------------------------------------------

test-stall:
	@$(MAKE) --no-print-directory check-stall check-stall-case

# ----------------------------------------------------------------------------
# Flow through placement and the early constraint checks
# ----------------------------------------------------------------------------

test-flow:
	$(MAKE) --no-print-directory rdr_tile-global check-cases check-lef-case
	signoff run signoff/rdr_tile.toml --early $(BUILD)/rdr_tile/4_1_global.odb \
	  --out $(CI_OUT)/rdr_tile.early
	$(MAKE) --no-print-directory rdr_tile-place rdr_tile-check check-scan-shift-tile-place check-reset-x tulle_rdr-synth
	signoff run signoff/tulle_rdr.toml --early $(BUILD)/tulle_rdr/1_synth.v \
	  --out $(CI_OUT)/tulle_rdr.early
