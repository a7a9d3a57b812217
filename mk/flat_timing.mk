# ============================================================================
# flat_timing.mk
# Flat timing across both levels and its bad case
# ============================================================================

FLAT_OUT   := $(BUILD)/flat_timing
FLAT_FILES := $(foreach level,tulle_rdr rdr_tile,$(BUILD)/$(level)/6_final.v $(BUILD)/$(level)/6_final.spef)

.PHONY: flat-timing check-flat-timing-case

# ----------------------------------------------------------------------------
# Every mode and corner
# ----------------------------------------------------------------------------

flat-timing: $(FLAT_FILES)
	BUILD=$(BUILD) FLAT_OUT=$(FLAT_OUT) FLAT_THREADS=4 scripts/flat_timing.sh

# ----------------------------------------------------------------------------
# Bad case
# ----------------------------------------------------------------------------

# One tile instance reads a SPEF in which one net of the tile's worst setup
# path carries ten times its capacitance. The check must fail on setup
# inside that instance by more than the margin, with its parasitics and
# log still clean. The margin lies above the instance's own flat miss on
# the routed top (-0.2 ps in run R10), where the worst path inside the
# tiles is another tile's.
FLAT_CASE_OUT      := $(FLAT_OUT)/cases
FLAT_CASE_INSTANCE := gen_tile[5].u_tile
FLAT_CASE_MARGIN_PS := 10
FLAT_CASE_SPEF     := $(FLAT_CASE_OUT)/rdr_tile_heavy_net.spef

check-flat-timing-case: $(FLAT_FILES)
	@mkdir -p $(FLAT_CASE_OUT)
	@HEAVY_NET_NETLIST=$(BUILD)/rdr_tile/6_final.v HEAVY_NET_IN=$(BUILD)/rdr_tile/6_final.spef \
	  HEAVY_NET_OUT=$(FLAT_CASE_SPEF) sta -no_init -no_splash -threads 4 -exit \
	  tests/cases/rdr_tile_heavy_net.tcl > $(FLAT_CASE_OUT)/heavy_net_spef.log 2>&1; status=$$?; \
	  grep -E "^(worst|heavy|FAIL)" $(FLAT_CASE_OUT)/heavy_net_spef.log; \
	  [ $$status -eq 0 ] && grep -q "^heavy net: " $(FLAT_CASE_OUT)/heavy_net_spef.log \
	    || { echo "rdr_tile_heavy_net: no SPEF written"; exit 1; }
	@BUILD=$(BUILD) FLAT_OUT=$(FLAT_CASE_OUT)/heavy_net FLAT_THREADS=4 FLAT_SESSIONS=func:SS \
	  FLAT_INSTANCE_SPEF='$(FLAT_CASE_INSTANCE) $(FLAT_CASE_SPEF)' \
	  scripts/flat_timing.sh > $(FLAT_CASE_OUT)/heavy_net.log 2>&1; status=$$?; \
	  grep -E "^(FAIL|flat: setup)" $(FLAT_CASE_OUT)/heavy_net.log; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL   setup " $(FLAT_CASE_OUT)/heavy_net.log \
	    && awk -v name="$(FLAT_CASE_INSTANCE)," '$$1 == "flat:" && $$4 == name && $$6 + 0 < -$(FLAT_CASE_MARGIN_PS) { found = 1 } \
	      END { exit !found }' $(FLAT_CASE_OUT)/heavy_net.log \
	    && grep -q "^pass   parasitics " $(FLAT_CASE_OUT)/heavy_net.log \
	    && ! grep -qE "^FAIL   (log|session|time limit|instances|constrained) " $(FLAT_CASE_OUT)/heavy_net.log; then \
	    echo "rdr_tile_heavy_net: caught"; else echo "rdr_tile_heavy_net: not caught"; exit 1; fi
