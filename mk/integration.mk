# ============================================================================
# integration.mk
# Figures of the integration notes from the routed top
# ============================================================================

INTEGRATION_OUT    := $(BUILD)/checks/integration
INTEGRATION_TIMING := $(BUILD)/signoff/tulle_rdr

.PHONY: integration-figures

# Clock arrivals a corner, each in its own session on sign-off's
# parasitics of that corner, and the worst port slack by interface from
# sign-off's own timing facts. Run after the top's sign-off; the target
# reads the routed top as it stands and never rebuilds it.
integration-figures: scripts/integration_figures.tcl scripts/integration_ports.py
	@test -f $(BUILD)/tulle_rdr/6_final.odb || { echo "missing $(BUILD)/tulle_rdr/6_final.odb"; exit 1; }
	@mkdir -p $(INTEGRATION_OUT)
	@for corner in SS TT FF; do \
	  spef=$(INTEGRATION_TIMING)/parasitics/$$corner.spef; \
	  test -f $$spef || { echo "missing $$spef: run the top's sign-off first"; exit 1; }; \
	  THREADS=$(THREADS) LEVEL=tulle_rdr BUILD_DIR=$(BUILD)/tulle_rdr CONFIG=flow/tulle_rdr/config.tcl \
	    CORNER=$$corner FIGURES_SPEF=$$spef $(OPENROAD) scripts/integration_figures.tcl \
	    > $(INTEGRATION_OUT)/clock_$$corner.log 2>&1 || { tail -3 $(INTEGRATION_OUT)/clock_$$corner.log; exit 1; }; \
	  grep "^figure" $(INTEGRATION_OUT)/clock_$$corner.log; \
	done
	@python3 scripts/integration_ports.py $(INTEGRATION_TIMING)/timing | tee $(INTEGRATION_OUT)/ports.txt
