# ============================================================================
# ir.mk
# Static IR drop split between tile and top, with its bad case
# ============================================================================

IR_OUT := $(BUILD)/ir

.PHONY: check-ir-split check-ir-split-case

# Each level is held to its share of the rail budget, as its locked limits
# file states it.
ir_limit = $(shell sed -n 's/^ir_drop_pct *= *\([0-9.]*\).*/\1/p' signoff/$(1).limits.toml)

# ir_level LEVEL LOG ARGUMENTS
define ir_level
LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) CONFIG=flow/$(1)/config.tcl IR_ARGS='$(3)' $(OPENROAD) scripts/ir_split.tcl > $(2) 2>&1
endef

# Verdicts, macro lines and the power line of each level
IR_LINES := ^(pass|FAIL) |^ +(rdr_tile|tulle_rdr) |^(rdr_tile|tulle_rdr) +power |^IR SPLIT

IR_TILE_ARGS = -layout $(BUILD)/rdr_tile/6_final.odb -spef $(BUILD)/rdr_tile/6_final.spef \
  -limit $(call ir_limit,rdr_tile)
IR_TOP_ARGS  = -layout $(BUILD)/tulle_rdr/6_final.odb -spef $(BUILD)/tulle_rdr/6_final.spef \
  -limit $(call ir_limit,tulle_rdr)

# ----------------------------------------------------------------------------
# Feed plan
# ----------------------------------------------------------------------------

# Bumps at a 54 um pitch with 20 um pads over the routed top. The fragment
# is the [power] sources of the top's sign-off configuration.
$(IR_OUT)/power_sources.toml: scripts/power_sources.py $(BUILD)/tulle_rdr/6_final.odb
	@mkdir -p $(@D)
	python3 scripts/power_sources.py $(BUILD)/tulle_rdr/6_final.def --output $@

# ----------------------------------------------------------------------------
# Drop of each level
# ----------------------------------------------------------------------------

# The tile is fed over its own M5 pins and the top at its bumps alone, where
# each tile draws the power of the tile's own run. Both levels always run,
# so that a failing tile still shows the top.
check-ir-split: $(IR_OUT)/power_sources.toml $(BUILD)/rdr_tile/6_final.odb $(BUILD)/tulle_rdr/6_final.odb
	@rm -f $(IR_OUT)/rdr_tile_power.txt
	@$(call ir_level,rdr_tile,$(IR_OUT)/rdr_tile.log,$(IR_TILE_ARGS) -out $(IR_OUT)); \
	  tile=$$?; grep -E "$(IR_LINES)" $(IR_OUT)/rdr_tile.log; \
	  $(call ir_level,tulle_rdr,$(IR_OUT)/tulle_rdr.log,$(IR_TOP_ARGS) -out $(IR_OUT) \
	    -sources $(IR_OUT)/power_sources.toml -tile_power $(IR_OUT)/rdr_tile_power.txt); \
	  top=$$?; grep -E "$(IR_LINES)" $(IR_OUT)/tulle_rdr.log; \
	  [ $$tile -eq 0 ] && [ $$top -eq 0 ]

# ----------------------------------------------------------------------------
# Bad case
# ----------------------------------------------------------------------------

# Bumps at three times the pitch must fail the top's share on a drop
# figure, not on an error. The tile runs again for its power, whatever its
# own verdict.
IR_CASE := $(IR_OUT)/cases

check-ir-split-case: $(BUILD)/rdr_tile/6_final.odb $(BUILD)/tulle_rdr/6_final.odb
	@mkdir -p $(IR_CASE)
	@rm -f $(IR_CASE)/rdr_tile_power.txt
	@python3 scripts/power_sources.py $(BUILD)/tulle_rdr/6_final.def --pitch 162 \
	  --output $(IR_CASE)/power_sources_pitch162.toml
	@$(call ir_level,rdr_tile,$(IR_CASE)/rdr_tile.log,$(IR_TILE_ARGS) -out $(IR_CASE)); \
	  [ -s $(IR_CASE)/rdr_tile_power.txt ] || { tail -3 $(IR_CASE)/rdr_tile.log; exit 1; }
	@$(call ir_level,tulle_rdr,$(IR_CASE)/tulle_rdr.log,$(IR_TOP_ARGS) -out $(IR_CASE) \
	  -sources $(IR_CASE)/power_sources_pitch162.toml -tile_power $(IR_CASE)/rdr_tile_power.txt); \
	  status=$$?; grep -E "^(pass|FAIL) " $(IR_CASE)/tulle_rdr.log; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL .* worst drop" $(IR_CASE)/tulle_rdr.log \
	    && ! grep -q "analyze_power_grid failed" $(IR_CASE)/tulle_rdr.log; then \
	    echo "tulle_rdr_bump_pitch162: caught"; else echo "tulle_rdr_bump_pitch162: not caught"; exit 1; fi
