# ============================================================================
# handoff.mk
# Hand-off views of both levels and their checks
# ============================================================================

VIEWS         := views
HANDOFF       := $(BUILD)/tulle_rdr/handoff
HANDOFF_OUT   := $(BUILD)/checks/handoff
TILE_VIEWS    := $(BUILD)/rdr_tile/final_views
VIEW_CORNERS  := SS TT FF

.PHONY: tulle_rdr-handoff handoff-views check-liberty-view check-liberty-view-case \
  check-tile-array check-tile-array-case

# ----------------------------------------------------------------------------
# Views of the routed top
# ----------------------------------------------------------------------------

# One session a corner, each writing its own Liberty file. The slow one
# also writes the abstract and the netlist.
$(tulle_rdr_STAMPS)/handoff: FORCE $(BUILD)/tulle_rdr/6_final.odb $(BUILD)/tulle_rdr/6_final.spef \
  flow/tulle_rdr/handoff.tcl flow/common/view_derates.tcl scripts/view_derate_offsets.py \
  scripts/lef_pin_access.py scripts/lef_supply_pins.py \
  $(tulle_rdr_SETUP) $(call sdc_files,tulle_rdr) $(tulle_rdr_BLOCK_VIEWS)
	$(call hash_inputs,tulle_rdr,end)
$(HANDOFF)/tulle_rdr.lef: $(tulle_rdr_STAMPS)/handoff
	@mkdir -p $(HANDOFF)
	$(call run_stage,tulle_rdr,handoff_SS,$(call level_openroad,tulle_rdr) flow/tulle_rdr/handoff.tcl,CORNER=SS)
	$(call run_stage,tulle_rdr,handoff_TT,$(call level_openroad,tulle_rdr) flow/tulle_rdr/handoff.tcl,CORNER=TT)
	$(call run_stage,tulle_rdr,handoff_FF,$(call level_openroad,tulle_rdr) flow/tulle_rdr/handoff.tcl,CORNER=FF)

$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/tulle_rdr_$(corner).lib) $(HANDOFF)/tulle_rdr.v: \
  $(HANDOFF)/tulle_rdr.lef ;

# The large views are copies of the finish stage's outputs, so that they are
# the files that sign-off judged. The kit has one set of extraction rules,
# so one SPEF a level serves every corner.
$(HANDOFF)/tulle_rdr.gds:  $(BUILD)/tulle_rdr/6_final.gds
$(HANDOFF)/tulle_rdr.def:  $(BUILD)/tulle_rdr/6_final.def
$(HANDOFF)/tulle_rdr.spef: $(BUILD)/tulle_rdr/6_final.spef
$(HANDOFF)/rdr_tile.gds:   $(BUILD)/rdr_tile/6_final.gds
$(HANDOFF)/rdr_tile.spef:  $(BUILD)/rdr_tile/6_final.spef
$(HANDOFF)/rdr_tile.v:     $(TILE_VIEWS)/rdr_tile.v
$(addprefix $(HANDOFF)/,tulle_rdr.gds tulle_rdr.def tulle_rdr.spef rdr_tile.gds rdr_tile.spef rdr_tile.v):
	@mkdir -p $(@D)
	cp $< $@

tulle_rdr-handoff: $(HANDOFF)/tulle_rdr.lef \
  $(addprefix $(HANDOFF)/,tulle_rdr.gds tulle_rdr.def tulle_rdr.spef rdr_tile.gds rdr_tile.spef rdr_tile.v)
	@ls -l $(HANDOFF)

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------

# The abstracts and timing models of both levels are committed. Sign-off's
# rebuilt check holds each copy to the file just built.
handoff-views: $(HANDOFF)/tulle_rdr.lef $(TILE_VIEWS)/rdr_tile.lef
	@mkdir -p $(VIEWS)/tulle_rdr $(VIEWS)/rdr_tile
	cp $(HANDOFF)/tulle_rdr.lef $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/tulle_rdr_$(corner).lib) \
	  $(VIEWS)/tulle_rdr/
	cp $(TILE_VIEWS)/rdr_tile.lef $(foreach corner,$(VIEW_CORNERS),$(TILE_VIEWS)/rdr_tile_$(corner).lib) \
	  $(VIEWS)/rdr_tile/

# ----------------------------------------------------------------------------
# Liberty view against the routed top
# ----------------------------------------------------------------------------

check-liberty-view: $(HANDOFF)/tulle_rdr.lef $(BUILD)/tulle_rdr/6_final.v $(BUILD)/tulle_rdr/6_final.spef
	BUILD=$(BUILD) LIBERTY_OUT=$(HANDOFF_OUT)/liberty_view scripts/check_liberty_view.sh

# One arc of the slow view is moved by 20 ps. The check must fail on that
# port alone, against the routed top's figures of the check above.
LIBERTY_CASE_OUT := $(HANDOFF_OUT)/liberty_arc

check-liberty-view-case: $(HANDOFF)/tulle_rdr.lef
	@mkdir -p $(LIBERTY_CASE_OUT)
	@test -s $(HANDOFF_OUT)/liberty_view/top_SS.txt || { echo "run make check-liberty-view first"; exit 1; }
	@cp $(HANDOFF_OUT)/liberty_view/top_SS.txt $(LIBERTY_CASE_OUT)/top_SS.txt
	@ARC_IN=$(HANDOFF)/tulle_rdr_SS.lib ARC_OUT=$(LIBERTY_CASE_OUT)/tulle_rdr_SS.lib \
	  tclsh tests/cases/tulle_rdr_liberty_arc.tcl
	@BUILD=$(BUILD) LIBERTY_OUT=$(LIBERTY_CASE_OUT) LIBERTY_VIEWS=$(LIBERTY_CASE_OUT) LIBERTY_CORNERS=SS \
	  LIBERTY_REUSE_TOP=1 scripts/check_liberty_view.sh > $(LIBERTY_CASE_OUT)/check.log 2>&1; status=$$?; \
	  grep "^FAIL " $(LIBERTY_CASE_OUT)/check.log; \
	  if [ $$status -ne 0 ] && [ "$$(grep -c '^FAIL ' $(LIBERTY_CASE_OUT)/check.log)" -eq 1 ] \
	    && grep -q "^FAIL   rnd_valid  *clock to output max" $(LIBERTY_CASE_OUT)/check.log; then \
	    echo "tulle_rdr_liberty_arc: caught"; else echo "tulle_rdr_liberty_arc: not caught"; exit 1; fi

# ----------------------------------------------------------------------------
# Tile array
# ----------------------------------------------------------------------------

# The parasitics rule reads the lists that every flat timing session writes.
TILE_ARRAY_ARGS = -layout $(BUILD)/tulle_rdr/6_final.odb -floorplan $(BUILD)/tulle_rdr/reports/floorplan_top.txt \
  -tile_lef $(TILE_VIEWS)/rdr_tile.lef -tile_spef $(BUILD)/rdr_tile/6_final.spef

check-tile-array: $(BUILD)/tulle_rdr/6_final.odb
	@mkdir -p $(HANDOFF_OUT)
	CHECK_ARGS='$(TILE_ARRAY_ARGS) -flat_reports {$(wildcard $(FLAT_OUT)/*_??)}' \
	  $(OPENROAD) scripts/check_tile_array.tcl

# The placement case turns tile 12 upright and moves tile 3 one site east,
# and must fail on orientation and grid alone. The abstract case holds the
# top to a tile abstract with one pin moved, and must fail on the abstract
# alone. The parasitics case gives tile 12, which stands mirrored, a SPEF
# whose capacitances are 5% higher, and must fail on parasitics alone.
TILE_CASE_OUT   := $(HANDOFF_OUT)/tile_array
TILE_CASE_LEF   := $(TILE_CASE_OUT)/rdr_tile_pin_moved.lef
TILE_CASE_SPEF  := $(TILE_CASE_OUT)/rdr_tile_mirror.spef
TILE_CASE_THREADS ?= 4

check-tile-array-case: $(BUILD)/tulle_rdr/6_final.odb $(FLAT_FILES)
	@mkdir -p $(TILE_CASE_OUT)
	@CHECK_ARGS='$(TILE_ARRAY_ARGS) -flat_reports {$(wildcard $(FLAT_OUT)/*_??)} -plant tests/cases/tulle_rdr_tile_moved.tcl' \
	  $(OPENROAD) scripts/check_tile_array.tcl > $(TILE_CASE_OUT)/moved.log 2>&1; status=$$?; \
	  grep "^FAIL " $(TILE_CASE_OUT)/moved.log; \
	  if [ $$status -ne 0 ] && [ "$$(grep -c '^FAIL ' $(TILE_CASE_OUT)/moved.log)" -eq 2 ] \
	    && grep -q "^FAIL   orientation .*gen_tile.12.\.u_tile R0" $(TILE_CASE_OUT)/moved.log \
	    && grep -q "^FAIL   grid .*gen_tile.3.\.u_tile" $(TILE_CASE_OUT)/moved.log; then \
	    echo "tulle_rdr_tile_moved: caught"; else echo "tulle_rdr_tile_moved: not caught"; exit 1; fi
	@LEF_IN=$(TILE_VIEWS)/rdr_tile.lef LEF_OUT=$(TILE_CASE_LEF) tclsh tests/cases/rdr_tile_pin_moved.tcl
	@CHECK_ARGS='$(TILE_ARRAY_ARGS) -flat_reports {$(wildcard $(FLAT_OUT)/*_??)} -tile_lef $(TILE_CASE_LEF)' \
	  $(OPENROAD) scripts/check_tile_array.tcl > $(TILE_CASE_OUT)/pin_moved.log 2>&1; status=$$?; \
	  grep "^FAIL " $(TILE_CASE_OUT)/pin_moved.log; \
	  if [ $$status -ne 0 ] && [ "$$(grep -c '^FAIL ' $(TILE_CASE_OUT)/pin_moved.log)" -eq 1 ] \
	    && grep -q "^FAIL   abstract .*pin win_pixels.0. at" $(TILE_CASE_OUT)/pin_moved.log; then \
	    echo "rdr_tile_pin_moved: caught"; else echo "rdr_tile_pin_moved: not caught"; exit 1; fi
	@SPEF_IN=$(BUILD)/rdr_tile/6_final.spef SPEF_OUT=$(TILE_CASE_SPEF) tclsh tests/cases/rdr_tile_mirror_spef.tcl
	@BUILD=$(BUILD) FLAT_OUT=$(TILE_CASE_OUT)/flat FLAT_THREADS=$(TILE_CASE_THREADS) FLAT_SESSIONS=func:SS FLAT_LIST_ONLY=1 \
	  FLAT_INSTANCE_SPEF='gen_tile[12].u_tile $(TILE_CASE_SPEF)' \
	  scripts/flat_timing.sh > $(TILE_CASE_OUT)/flat.log 2>&1; \
	  test -s $(TILE_CASE_OUT)/flat/func_SS/tile_parasitics.txt || { echo "rdr_tile_mirror_spef: no flat timing list"; exit 1; }
	@CHECK_ARGS='$(TILE_ARRAY_ARGS) -flat_reports {$(TILE_CASE_OUT)/flat/func_SS}' \
	  $(OPENROAD) scripts/check_tile_array.tcl > $(TILE_CASE_OUT)/mirror_spef.log 2>&1; status=$$?; \
	  grep "^FAIL " $(TILE_CASE_OUT)/mirror_spef.log; \
	  if [ $$status -ne 0 ] && [ "$$(grep -c '^FAIL ' $(TILE_CASE_OUT)/mirror_spef.log)" -eq 1 ] \
	    && grep -q "^FAIL   parasitics .*gen_tile.12.\.u_tile (MX)" $(TILE_CASE_OUT)/mirror_spef.log; then \
	    echo "rdr_tile_mirror_spef: caught"; else echo "rdr_tile_mirror_spef: not caught"; exit 1; fi
