# ============================================================================
# signoff.mk
# Whole rebuild to GDS, sign-off runs and own checks
# ============================================================================

SIGNOFF_JOBS ?= 8
SIGNOFF_OUT  := $(BUILD)/signoff
OWN_CHECKS   := rdr_tile-final-check tulle_rdr-final-check tulle_rdr-bus check-cases check-lef-case tulle_rdr-check-cases \
  check-scan-shift check-scan-paths check-reset-x check-own-cases check-mutant-proofs \
  check-mutant-proof-case flat-timing check-flat-timing-case check-tile-array check-tile-array-case \
  check-liberty-view check-liberty-view-case check-tile-interface check-tile-interface-case \
  check-ir-split check-ir-split-case check-bus-slew \
  check-bus-slew-case check-scan-shift-top-model rdr_tile-handoff-sdc tulle_rdr-handoff-sdc \
  check-handoff-sdc check-handoff-sdc-case

.PHONY: signoff signoff-rdr_tile signoff-tulle_rdr own-checks

# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------

# A run that ends in FAIL still lets the rest go on, so that one rebuild
# shows every open item. Its last line is kept in the summary, and the
# signoff target fails at the end unless every line reads PASS or OPEN.
# Levels named in RECORD_LEVELS renew runs/signoff.csv, and those in
# RELEASE_LEVELS are held to the release bars. The command takes only one
# of the two in a run, so a level is named in at most one list.
RECORD_LEVELS  ?=
RELEASE_LEVELS ?=
SIGNOFF_FILES  := signoff/pending $(wildcard signoff/*.toml)

# signoff_level LEVEL
define signoff_level
	@mkdir -p $(SIGNOFF_OUT)
	@if [ -n "$(filter $(1),$(RECORD_LEVELS))" ] && [ -n "$(filter $(1),$(RELEASE_LEVELS))" ]; then \
	  echo "$(1) is in both RECORD_LEVELS and RELEASE_LEVELS"; exit 1; fi
	@echo "signoff: $(1) $(if $(filter $(1),$(RELEASE_LEVELS)),--release)$(if $(filter $(1),$(RECORD_LEVELS)),--record)"
	@signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(if $(filter $(1),$(RELEASE_LEVELS)),--release) \
	  $(if $(filter $(1),$(RECORD_LEVELS)),--record) > $(SIGNOFF_OUT)/$(1).log 2>&1; \
	  echo "$(1) $$(tail -1 $(SIGNOFF_OUT)/$(1).log)" > $(SIGNOFF_OUT)/$(1).verdict; \
	  cat $(SIGNOFF_OUT)/$(1).verdict
endef

$(SIGNOFF_OUT)/rdr_tile.verdict: $(BUILD)/rdr_tile/6_final.odb $(BUILD)/rdr_tile/final_views/rdr_tile.lef \
  $(SIGNOFF_FILES)
	$(call signoff_level,rdr_tile)

# The top's levels check reads the tile's run, so the tile goes first.
# With COPY_VIEWS=1 (a run whose views are to be committed) the hand-off
# views are copied into views/ before the top's run, whose rebuilt check
# then holds the copies to the files just built; the run's commit holds
# them. Without it, the check holds the committed views to the rebuild.
COPY_VIEWS ?=
$(SIGNOFF_OUT)/tulle_rdr.verdict: $(BUILD)/tulle_rdr/6_final.odb $(HANDOFF)/tulle_rdr.lef \
  $(SIGNOFF_OUT)/rdr_tile.verdict $(SIGNOFF_FILES) | tulle_rdr-handoff $(if $(filter 1,$(COPY_VIEWS)),handoff-views)
	$(call signoff_level,tulle_rdr)

signoff-rdr_tile:  $(SIGNOFF_OUT)/rdr_tile.verdict
signoff-tulle_rdr: $(SIGNOFF_OUT)/tulle_rdr.verdict

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# The checks read both routed levels and the hand-off, so under make -j
# they start once those are built, beside the top's sign-off run. They run
# in four lanes, each in order, since a bad case reads its check's tables;
# the lanes were balanced on the checks' times in run R14 (the longest,
# flat timing and its case, about 51 minutes), so that make -j 5 signoff
# ends the checks within the top's sign-off run. The tile array check
# reads the flat timing sessions' lists of tile parasitics, so it runs
# after flat timing in its lane: in run R18 it ran beside flat timing
# and failed on a session whose list was not yet written.
OWN_LANE_A := check-mutant-proofs check-mutant-proof-case rdr_tile-final-check tulle_rdr-final-check \
  tulle_rdr-bus check-cases check-lef-case tulle_rdr-check-cases check-scan-shift check-scan-paths \
  check-reset-x check-own-cases
OWN_LANE_B := flat-timing check-flat-timing-case check-tile-array check-tile-array-case
OWN_LANE_C := check-tile-interface check-tile-interface-case check-bus-slew check-bus-slew-case \
  check-liberty-view check-liberty-view-case
OWN_LANE_D := check-ir-split check-ir-split-case check-scan-shift-top-model rdr_tile-handoff-sdc \
  tulle_rdr-handoff-sdc check-handoff-sdc check-handoff-sdc-case
OWN_LANES  := A B C D
ifneq ($(sort $(OWN_CHECKS)),$(sort $(foreach lane,$(OWN_LANES),$(OWN_LANE_$(lane)))))
$(error the own check lanes do not hold every own check once)
endif

own-lane-%: FORCE $(BUILD)/rdr_tile/6_final.odb $(BUILD)/rdr_tile/final_views/rdr_tile.lef \
  $(BUILD)/tulle_rdr/6_final.odb tulle_rdr-handoff
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_OUT)/own_lane_$*.txt
	@for target in $(OWN_LANE_$*); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$target > $(SIGNOFF_OUT)/$$target.log 2>&1; then result=pass; \
	  else result=FAIL; fi; \
	  echo "$$result  $$target  $$(( $$(date +%s) - start )) s" >> $(SIGNOFF_OUT)/own_lane_$*.txt; \
	done

own-checks: $(foreach lane,$(OWN_LANES),own-lane-$(lane))
	@cat $(foreach lane,$(OWN_LANES),$(SIGNOFF_OUT)/own_lane_$(lane).txt) > $(SIGNOFF_OUT)/own_checks.txt
	@test $$(wc -l < $(SIGNOFF_OUT)/own_checks.txt) -eq $(words $(OWN_CHECKS)) \
	  || { echo "own checks: $$(wc -l < $(SIGNOFF_OUT)/own_checks.txt) results for $(words $(OWN_CHECKS)) checks"; exit 1; }
	@cat $(SIGNOFF_OUT)/own_checks.txt

# ----------------------------------------------------------------------------
# Everything
# ----------------------------------------------------------------------------

# The verdict line goes on after the verdict ("SIGNOFF PASS NAME: 31
# passed; ..."); run R17 ended in SIGNOFF PASS at both levels with every
# own check passing, and this test, which then wanted the verdict at the
# end of the line, failed the target.
signoff: signoff-tulle_rdr own-checks
	@cat $(SIGNOFF_OUT)/rdr_tile.verdict $(SIGNOFF_OUT)/tulle_rdr.verdict $(SIGNOFF_OUT)/own_checks.txt
	@! grep -qvE "^[a-z_]+ SIGNOFF (PASS|OPEN)( |$$)|^pass " $(SIGNOFF_OUT)/rdr_tile.verdict \
	  $(SIGNOFF_OUT)/tulle_rdr.verdict $(SIGNOFF_OUT)/own_checks.txt
