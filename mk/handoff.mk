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
  check-tile-array check-tile-array-case rdr_tile-handoff-sdc tulle_rdr-handoff-sdc \
  check-handoff-sdc check-handoff-sdc-rdr_tile check-handoff-sdc-tulle_rdr check-handoff-sdc-case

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
# Constraints of both levels
# ----------------------------------------------------------------------------

# One session a mode, each with SS and FF loaded, writes the mode's SDC with
# every value resolved. The sessions take two threads, so that they can run
# beside a routing run. The top reads the tile models of the tile's
# rebuild, as sign-off does.
SDC_MODES   := func shift
SDC_THREADS := 2
SDC_CHECK_OUT := $(HANDOFF_OUT)/sdc
rdr_tile_SDC_DIR  := $(TILE_VIEWS)
tulle_rdr_SDC_DIR := $(HANDOFF)
rdr_tile_SDC_MODELS  :=
tulle_rdr_SDC_MODELS := $(foreach corner,SS FF,$(TILE_VIEWS)/rdr_tile_$(corner).lib)
HANDOFF_SDC = $(foreach mode,$(SDC_MODES),$($(1)_SDC_DIR)/$(1).$(mode).sdc)

# handoff_sdc LEVEL MODE
define handoff_sdc
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "$(1): handoff_sdc_$(2)"
	@start=$$(date +%s); \
	  LEVEL=$(1) MODE=$(2) BUILD_DIR=$(BUILD)/$(1) CONFIG=flow/$(1)/config.tcl THREADS=$(SDC_THREADS) \
	    SDC_OUT=$($(1)_SDC_DIR) TILE_VIEWS=$(TILE_VIEWS) \
	    flock $(BUILD)/$(1)/logs/.lock $(TIMED) openroad -no_init -no_splash -threads $(SDC_THREADS) -exit \
	    flow/common/handoff_sdc.tcl > $(BUILD)/$(1)/logs/handoff_sdc_$(2).log 2>&1 \
	    || { grep -E "FLOW-ERROR|ERROR|^Error" $(BUILD)/$(1)/logs/handoff_sdc_$(2).log | head -5; exit 1; }; \
	  grep "^handoff sdc: " $(BUILD)/$(1)/logs/handoff_sdc_$(2).log; \
	  echo "handoff_sdc_$(2) $$(( $$(date +%s) - start )) s" >> $(BUILD)/$(1)/reports/runtime.txt
endef

define handoff_sdc_rules
$$($(1)_STAMPS)/handoff_sdc: FORCE $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef \
  flow/common/handoff_sdc.tcl flow/$(1)/config.tcl $$(call sdc_files,$(1)) $$($(1)_SDC_MODELS)
	$$(call hash_inputs,$(1),end)
$$($(1)_SDC_DIR)/$(1).func.sdc: $$($(1)_STAMPS)/handoff_sdc
	$$(call handoff_sdc,$(1),func)
	$$(call handoff_sdc,$(1),shift)
$$(filter-out %.func.sdc,$$(call HANDOFF_SDC,$(1))): $$($(1)_SDC_DIR)/$(1).func.sdc ;

$(1)-handoff-sdc: $$($(1)_SDC_DIR)/$(1).func.sdc

# Each written SDC against the committed one, at SS and FF
check-handoff-sdc-$(1): $$(call HANDOFF_SDC,$(1)) $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/6_final.spef \
  $$($(1)_SDC_MODELS)
	BUILD=$(BUILD) SDC_LEVEL=$(1) SDC_VIEWS=$$($(1)_SDC_DIR) SDC_CHECK_OUT=$(SDC_CHECK_OUT)/$(1) \
	  SDC_TILE_MODELS=$(TILE_VIEWS) scripts/check_handoff_sdc.sh
endef

$(foreach level,rdr_tile tulle_rdr,$(eval $(call handoff_sdc_rules,$(level))))

check-handoff-sdc: check-handoff-sdc-rdr_tile check-handoff-sdc-tulle_rdr

# The tile's functional SDC with the -max input delay of tap_valid raised
# by 20 ps must fail on that port's setup slack at SS and FF alone, against
# the committed figures of check-handoff-sdc-rdr_tile.
SDC_CASE_OUT := $(SDC_CHECK_OUT)/cases/input_delay

check-handoff-sdc-case: $(TILE_VIEWS)/rdr_tile.func.sdc
	@test -s $(SDC_CHECK_OUT)/rdr_tile/committed_func_SS.txt -a -s $(SDC_CHECK_OUT)/rdr_tile/committed_func_FF.txt \
	  || { echo "rdr_tile_sdc_input_delay: run make check-handoff-sdc-rdr_tile first"; exit 1; }
	@mkdir -p $(SDC_CASE_OUT)/views
	@cp $(SDC_CHECK_OUT)/rdr_tile/committed_func_SS.txt $(SDC_CHECK_OUT)/rdr_tile/committed_func_FF.txt $(SDC_CASE_OUT)/
	@SDC_IN=$< SDC_OUT=$(SDC_CASE_OUT)/views/rdr_tile.func.sdc tclsh tests/cases/rdr_tile_sdc_input_delay.tcl
	@BUILD=$(BUILD) SDC_LEVEL=rdr_tile SDC_VIEWS=$(SDC_CASE_OUT)/views SDC_CHECK_OUT=$(SDC_CASE_OUT) SDC_MODES=func \
	  SDC_REUSE_COMMITTED=1 scripts/check_handoff_sdc.sh > $(SDC_CASE_OUT)/check.log 2>&1; \
	  status=$$?; grep "^FAIL " $(SDC_CASE_OUT)/check.log; \
	  if [ $$status -ne 0 ] && [ "$$(grep -c '^FAIL   port ' $(SDC_CASE_OUT)/check.log)" -eq 2 ] \
	    && [ "$$(grep -c '^FAIL   port input tap_valid setup func' $(SDC_CASE_OUT)/check.log)" -eq 2 ] \
	    && [ "$$(grep -c '^FAIL ' $(SDC_CASE_OUT)/check.log)" -eq 4 ]; then \
	    echo "rdr_tile_sdc_input_delay: caught"; else echo "rdr_tile_sdc_input_delay: not caught"; exit 1; fi

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------

# The abstracts, timing models and constraints of both levels are
# committed. Sign-off's rebuilt check holds each abstract and model to the
# file just built. The constraints are no prerequisite here, because the
# sign-off run that commits its views (COPY_VIEWS=1) must not wait on them:
# make LEVEL-handoff-sdc writes them first, and an SDC that is missing or
# older than its level's database is not copied, with a note.
handoff-views: $(HANDOFF)/tulle_rdr.lef $(TILE_VIEWS)/rdr_tile.lef
	@mkdir -p $(VIEWS)/tulle_rdr $(VIEWS)/rdr_tile
	cp $(HANDOFF)/tulle_rdr.lef $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/tulle_rdr_$(corner).lib) \
	  $(VIEWS)/tulle_rdr/
	cp $(TILE_VIEWS)/rdr_tile.lef $(foreach corner,$(VIEW_CORNERS),$(TILE_VIEWS)/rdr_tile_$(corner).lib) \
	  $(VIEWS)/rdr_tile/
	@for level in rdr_tile tulle_rdr; do \
	  for mode in $(SDC_MODES); do \
	    sdc=$$(case $$level in rdr_tile) echo $(TILE_VIEWS);; *) echo $(HANDOFF);; esac)/$$level.$$mode.sdc; \
	    if [ -s "$$sdc" ] && [ "$$sdc" -nt $(BUILD)/$$level/6_final.odb ]; then \
	      echo "cp $$sdc $(VIEWS)/$$level/"; cp "$$sdc" $(VIEWS)/$$level/; \
	    else echo "$$sdc is missing or older than $(BUILD)/$$level/6_final.odb, not copied (make $$level-handoff-sdc)"; fi; \
	  done; \
	done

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
