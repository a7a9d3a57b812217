# ============================================================================
# Makefile
# Implementation flow of Tulle-RDR by level and stage
# ============================================================================

THREADS ?= 4
LEVELS  := rdr_tile tulle_rdr
BUILD   := build

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

# The stages of each level run at a thread count of their own, because
# placement and routing repeat exactly only at a fixed count.
rdr_tile_THREADS  := 4
tulle_rdr_THREADS := 12
level_openroad = openroad -no_init -no_splash -threads $($(1)_THREADS) -exit
YOSYS    := yosys -c
TIMED    := /usr/bin/time -f "%e s, %M kB"

export THREADS
export TMPDIR := /tmp

.DELETE_ON_ERROR:
.PHONY: help FORCE $(foreach level,$(LEVELS),$(level)-synth $(level)-floorplan $(level)-pdn \
  $(level)-global $(level)-place $(level)-views $(level)-check $(level)-image $(level)-image-final clean-$(level)) \
  check-cases check-lef-case tulle_rdr-bus tulle_rdr-check-cases

help:
	@echo "Targets, for LEVEL in $(LEVELS):"
	@echo "  LEVEL-synth       Yosys netlist             build/LEVEL/1_synth.v"
	@echo "  LEVEL-floorplan   scan flops, outline, pins build/LEVEL/2_floorplan.odb"
	@echo "  LEVEL-pdn         power grid                build/LEVEL/3_pdn.odb"
	@echo "  LEVEL-global      global placement, chains  build/LEVEL/4_1_global.odb"
	@echo "  LEVEL-place       repair, detailed place    build/LEVEL/4_place.odb"
	@echo "  LEVEL-views       abstract LEF, Liberty     build/LEVEL/views/"
	@echo "  LEVEL-check       floorplan and scan check of the placed level"
	@echo "  LEVEL-image       layout picture            build/LEVEL/reports/LEVEL.png"
	@echo "  LEVEL-image-final picture of the routed level build/LEVEL/reports/LEVEL_6_final.png"
	@echo "  rdr_tile-cts      clock tree and repair     build/rdr_tile/5_cts.odb"
	@echo "  rdr_tile-grt      global route and repair   build/rdr_tile/6_1_grt.odb"
	@echo "  rdr_tile-route    detailed route            build/rdr_tile/6_route.odb"
	@echo "  tulle_rdr-route_repair  repair and reroute on extracted parasitics  build/tulle_rdr/6_repair.odb"
	@echo "  rdr_tile-eco      Vt swaps on the routed tile build/rdr_tile/6_eco.odb"
	@echo "  rdr_tile-final    fill, extraction, GDS     build/rdr_tile/6_final.{odb,gds,v,spef}"
	@echo "  rdr_tile-final_views  routed LEF, Liberty    build/rdr_tile/final_views/"
	@echo "  tulle_rdr-handoff views of the routed top     build/tulle_rdr/handoff/"
	@echo "  LEVEL-handoff-sdc resolved SDC of both modes  build/rdr_tile/final_views/, build/tulle_rdr/handoff/"
	@echo "  handoff-views     copies LEF and Liberty of both levels into views/"
	@echo "  tulle_rdr-bus     bus stage and pin order check, on the placed top and its bad case"
	@echo "  check-cases       shows that the check catches each bad case"
	@echo "  clock-gating      gated share and TT power, workload and stall"
	@echo "  clean-LEVEL       removes build/LEVEL"
	@echo "Variables: THREADS=$(THREADS) (checks; stages use $(rdr_tile_THREADS) for rdr_tile, $(tulle_rdr_THREADS) for tulle_rdr)"

FORCE:

# A level may replace a stage's script with one of its own
stage_script = $(if $(wildcard flow/$(1)/$(2).tcl),flow/$(1)/$(2).tcl,flow/common/$(2).tcl)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hash of a stage's inputs and is rewritten only when the
# hash changes. Stages depend on stamps, never on source dates, because the
# checkout is laid anew each session while the build folder survives. A
# stage reads the settings of its level's config.tcl only up to the
# section after its own (all of them for "end"), so a placement setting
# leaves synthesis as it is, and comments count for nothing.
# hash_inputs LEVEL NEXT_SECTION
define hash_inputs
	@mkdir -p $(@D)
	@sum=$$( { sha256sum $(filter-out FORCE flow/$(1)/config.tcl,$^); \
	  awk '/^# $(2)$$/ { exit } !/^[ \t]*(#|$$)/ { print }' flow/$(1)/config.tcl; } \
	  | sha256sum | cut -c1-64); \
	  if [ "$$(cat $@ 2>/dev/null)" != "$$sum" ]; then echo "$$sum" > $@; fi
endef

# Two builds of one level wait for each other rather than write the same
# checkpoint at once.
# run_stage LEVEL STAGE COMMAND [ENVIRONMENT]
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	  $(4) THREADS=$($(1)_THREADS) LEVEL=$(1) ROUTED_DB=$($(1)_ROUTED) BUILD_DIR=$(BUILD)/$(1) CONFIG=flow/$(1)/config.tcl \
	    flock $(BUILD)/$(1)/logs/.lock $(TIMED) $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	    || { grep -E "FLOW-ERROR|ERROR|^Error" $(BUILD)/$(1)/logs/$(2).log | head -5; exit 1; }; \
	  echo "$(2) $$(( $$(date +%s) - start )) s" >> $(BUILD)/$(1)/reports/runtime.txt
endef

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------

# Lists that config.tcl holds, for a level whose settings exist
config_value = $(if $(wildcard flow/$(1)/config.tcl),$(shell echo 'source flow/$(1)/config.tcl; puts [join $(2)]' | tclsh))
rtl_files = $(call config_value,$(1),$$rtl_files)
sdc_files = $(call config_value,$(1),"$$func_sdc $$shift_sdc")

define level_rules
$(1)_DIR    := $(BUILD)/$(1)
$(1)_STAMPS := $(BUILD)/$(1)/stamps
$(1)_SETUP  := flow/common/setup.tcl flow/$(1)/config.tcl
# A level above a hardened block is built on the block's committed views
# (views/, equal to the routed block's by sign-off's rebuilt check) and on
# the rebuilt block's GDS.
$(1)_BLOCK_VIEWS := $(foreach block,$($(1)_BLOCKS),views/$(block)/$(block).lef \
  $(foreach corner,SS TT FF,views/$(block)/$(block)_$(corner).lib))
$(1)_BLOCK_GDS := $(foreach block,$($(1)_BLOCKS),$(BUILD)/$(block)/6_final.gds)

$(1)-synth:     $$($(1)_DIR)/1_synth.v
$(1)-floorplan: $$($(1)_DIR)/2_floorplan.odb
$(1)-pdn:       $$($(1)_DIR)/3_pdn.odb
$(1)-global:    $$($(1)_DIR)/4_1_global.odb
$(1)-place:     $$($(1)_DIR)/4_place.odb
$(1)-views:     $$($(1)_DIR)/views/$(1).lef

$$($(1)_STAMPS)/synth: FORCE flow/common/synth.tcl flow/$(1)/config.tcl $$(call rtl_files,$(1))
	$$(call hash_inputs,$(1),Floorplan)
$$($(1)_DIR)/1_synth.v: $$($(1)_STAMPS)/synth
	$$(call run_stage,$(1),synth,$(YOSYS) flow/common/synth.tcl)

$$($(1)_STAMPS)/floorplan: FORCE $$($(1)_DIR)/1_synth.v flow/common/floorplan.tcl \
  flow/$(1)/floorplan.tcl scripts/scan.tcl $$($(1)_SETUP) $$(call sdc_files,$(1)) $$($(1)_BLOCK_VIEWS) \
  $$($(1)_FLOORPLAN_FILES)
	$$(call hash_inputs,$(1),Power grid)
$$($(1)_DIR)/2_floorplan.odb: $$($(1)_STAMPS)/floorplan
	$$(call run_stage,$(1),floorplan,$(call level_openroad,$(1)) flow/common/floorplan.tcl)

$$($(1)_STAMPS)/pdn: FORCE $$($(1)_DIR)/2_floorplan.odb flow/common/pdn.tcl flow/$(1)/pdn.tcl $$($(1)_SETUP)
	$$(call hash_inputs,$(1),Placement)
$$($(1)_DIR)/3_pdn.odb: $$($(1)_STAMPS)/pdn
	$$(call run_stage,$(1),pdn,$(call level_openroad,$(1)) flow/common/pdn.tcl)

$$($(1)_STAMPS)/global: FORCE $$($(1)_DIR)/3_pdn.odb flow/common/global_place.tcl scripts/scan.tcl \
  $$($(1)_SETUP) $$(call sdc_files,$(1)) $$($(1)_GLOBAL_FILES)
	$$(call hash_inputs,$(1),Clock tree)
$$($(1)_DIR)/4_1_global.odb: $$($(1)_STAMPS)/global
	$$(call run_stage,$(1),global,$(call level_openroad,$(1)) flow/common/global_place.tcl)

$$($(1)_STAMPS)/place: FORCE $$($(1)_DIR)/4_1_global.odb $(call stage_script,$(1),place) \
  $$($(1)_SETUP) $$(call sdc_files,$(1))
	$$(call hash_inputs,$(1),Clock tree)
$$($(1)_DIR)/4_place.odb: $$($(1)_STAMPS)/place
	$$(call run_stage,$(1),place,$(call level_openroad,$(1)) $(call stage_script,$(1),place))

# One session a corner, so that no view takes another corner's delays
$$($(1)_STAMPS)/views: FORCE $$($(1)_DIR)/4_place.odb flow/common/views.tcl scripts/lef_pin_access.py \
  $$($(1)_SETUP) $$(call sdc_files,$(1))
	$$(call hash_inputs,$(1),Clock tree)
$$($(1)_DIR)/views/$(1).lef: $$($(1)_STAMPS)/views
	@mkdir -p $$($(1)_DIR)/views
	$$(call run_stage,$(1),views_SS,$(call level_openroad,$(1)) flow/common/views.tcl,CORNER=SS)
	$$(call run_stage,$(1),views_TT,$(call level_openroad,$(1)) flow/common/views.tcl,CORNER=TT)
	$$(call run_stage,$(1),views_FF,$(call level_openroad,$(1)) flow/common/views.tcl,CORNER=FF)

$$(foreach corner,SS TT FF,$$($(1)_DIR)/views/$(1)_$$(corner).lib): $$($(1)_DIR)/views/$(1).lef ;

$(1)-image: $$($(1)_DIR)/4_place.odb flow/common/image.tcl flow/common/image.py
	$$(call run_stage,$(1),image,$(call level_openroad,$(1)) flow/common/image.tcl)

$(1)-image-final: $$($(1)_DIR)/6_final.odb flow/common/image.tcl flow/common/image.py
	$$(call run_stage,$(1),image_final,$(call level_openroad,$(1)) flow/common/image.tcl,IMAGE_STAGE=6_final)

$(1)-check: $$($(1)_DIR)/4_place.odb
	CHECK_ARGS='-placed $$< -floorplan $$($(1)_DIR)/2_floorplan.odb -config flow/$(1)/config.tcl $$($(1)_CHECK)' \
	  $(OPENROAD) scripts/check_floorplan.tcl

clean-$(1):
	rm -rf $$($(1)_DIR)
endef

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

# Targets that the floorplan check holds each level to
rdr_tile_CHECK := -utilization 0.58 -pin_side {* bottom} -top_layer M5 -supply_layer M5 \
  -chains 7 -chain_max 450 -slvt_max 0.28

# The top counts only its own chains, because each tile's chains are
# held to the limit at the tile. North tiles stand upright and south
# tiles mirrored.
tulle_rdr_CHECK := -pin_side {clk west} -pin_side {rst_n west} -pin_side {msk_* west} \
  -pin_side {scan_* west} -pin_side {rnd_* east} -pin_side {bus_in_* north} \
  -pin_side {bus_out_* south} -top_layer M7 -supply_layer M9 -chains 17 -chain_max 450 \
  -slvt_max 0.28 -macro_orient {{*tile?\[[0-7]?\]?u_tile} R0} -macro_orient {*u_tile MX} \
  -tile_channels {rdr_tile 12}

tulle_rdr_BLOCKS := rdr_tile

# Level scripts that the stages source beside their own
tulle_rdr_FLOORPLAN_FILES := flow/tulle_rdr/query.tcl flow/tulle_rdr/pins.tcl
tulle_rdr_GLOBAL_FILES    := flow/tulle_rdr/query.tcl flow/tulle_rdr/pre_global.tcl \
  flow/tulle_rdr/post_global.tcl
tulle_rdr_CTS_FILES       := flow/tulle_rdr/pre_cts.tcl flow/tulle_rdr/post_cts.tcl flow/tulle_rdr/clock_trunk.tcl \
  flow/tulle_rdr/balance_taps.tcl flow/tulle_rdr/port_registers.tcl flow/tulle_rdr/query.tcl \
  flow/tulle_rdr/sram_hold.tcl
tulle_rdr_GRT_FILES       := flow/tulle_rdr/sram_hold.tcl flow/tulle_rdr/tile_pin_buffers.tcl \
  flow/tulle_rdr/port_registers.tcl flow/tulle_rdr/query.tcl

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------

# Each case must make the check fail on its own rule.
check-cases: $(BUILD)/rdr_tile/4_1_global.odb
	@mkdir -p $(BUILD)/rdr_tile/logs
	@CHECK_ARGS='-placed $< -config tests/cases/rdr_tile_m6.tcl $(rdr_tile_CHECK)' \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/rdr_tile/logs/check_m6.log 2>&1; \
	  status=$$?; grep "FAIL   routing layers" $(BUILD)/rdr_tile/logs/check_m6.log; \
	  if [ $$status -ne 0 ] && grep -q "FAIL   routing layers" $(BUILD)/rdr_tile/logs/check_m6.log; then \
	    echo "rdr_tile_m6: caught"; else echo "rdr_tile_m6: not caught"; exit 1; fi
	@CHECK_ARGS='-placed $< -config flow/rdr_tile/config.tcl -plant tests/cases/rdr_tile_scan_load.tcl $(rdr_tile_CHECK)' \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/rdr_tile/logs/check_scan_load.log 2>&1; \
	  status=$$?; grep "FAIL   scan ports" $(BUILD)/rdr_tile/logs/check_scan_load.log; \
	  if [ $$status -ne 0 ] && grep -q "FAIL   scan ports" $(BUILD)/rdr_tile/logs/check_scan_load.log; then \
	    echo "rdr_tile_scan_load: caught"; else echo "rdr_tile_scan_load: not caught"; exit 1; fi
# A buffer moved into a tile channel must fail the top's check.
tulle_rdr-check-cases: $(BUILD)/tulle_rdr/4_place.odb
	@mkdir -p $(BUILD)/tulle_rdr/logs
	@CHECK_ARGS='-placed $< -config flow/tulle_rdr/config.tcl -plant tests/cases/tulle_rdr_channel_cell.tcl $(tulle_rdr_CHECK)' \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/tulle_rdr/logs/check_channel_cell.log 2>&1; \
	  status=$$?; grep "FAIL   keep-out" $(BUILD)/tulle_rdr/logs/check_channel_cell.log; \
	  if [ $$status -ne 0 ] && [ "$$(grep -c '^FAIL' $(BUILD)/tulle_rdr/logs/check_channel_cell.log)" -eq 1 ] \
	    && grep -q "FAIL   keep-out" $(BUILD)/tulle_rdr/logs/check_channel_cell.log; then \
	    echo "tulle_rdr_channel_cell: caught"; else echo "tulle_rdr_channel_cell: not caught"; exit 1; fi

# A pin away from the block edge must stop the abstract's pin opening.
check-lef-case:
	@mkdir -p $(BUILD)/cases
	@cp tests/cases/lef_pin_inside.lef $(BUILD)/cases/lef_pin_inside.lef
	@if python3 scripts/lef_pin_access.py $(BUILD)/cases/lef_pin_inside.lef M5 0.024 \
	    > $(BUILD)/cases/lef_pin_inside.log 2>&1; then echo "lef_pin_inside: not caught"; exit 1; fi
	@grep "FAIL pin b does not touch" $(BUILD)/cases/lef_pin_inside.log && echo "lef_pin_inside: caught"

# The placed top must pass the bus check and its bad case must fail it on
# both planted faults.
BUS_BAD := $(BUILD)/tulle_rdr/bus_bad.odb
tulle_rdr-bus: $(BUILD)/tulle_rdr/4_place.odb
	@BUS_CHECK_ARGS='-layout $<' $(OPENROAD) scripts/check_bus.tcl \
	  > $(BUILD)/tulle_rdr/logs/check_bus.log 2>&1; status=$$?; \
	  grep -E "^(pass|FAIL) |BUS CHECK" $(BUILD)/tulle_rdr/logs/check_bus.log; exit $$status
	@BUS_BAD_IN=$< BUS_BAD_OUT=$(BUS_BAD) $(OPENROAD) tests/cases/tulle_rdr_bus_bad.tcl \
	  > $(BUILD)/tulle_rdr/logs/bus_bad.log 2>&1 || { tail -3 $(BUILD)/tulle_rdr/logs/bus_bad.log; exit 1; }
	@BUS_CHECK_ARGS='-layout $(BUS_BAD)' $(OPENROAD) scripts/check_bus.tcl \
	  > $(BUILD)/tulle_rdr/logs/check_bus_bad.log 2>&1; status=$$?; \
	  grep "^FAIL " $(BUILD)/tulle_rdr/logs/check_bus_bad.log; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL   two flop stages" $(BUILD)/tulle_rdr/logs/check_bus_bad.log \
	    && grep -q "^FAIL   bus_in order" $(BUILD)/tulle_rdr/logs/check_bus_bad.log; then \
	    echo "tulle_rdr_bus_bad: caught"; else echo "tulle_rdr_bus_bad: not caught"; exit 1; fi

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

include mk/test.mk

# ----------------------------------------------------------------------------
# Clock tree to GDS
# ----------------------------------------------------------------------------

# Levels that go past placement
ROUTED_LEVELS := rdr_tile tulle_rdr

define routed_rules
$(1)_CORNERS := flow/common/corners.tcl $$($(1)_SETUP)
# The routed layout that the eco stage starts from (ROUTED_DB).
# The top's post-route repair (6_repair.odb) is not in the chain: in run
# R20 it stopped twice in three starts inside the tool (a segmentation
# fault in the buffer removal's slew estimate, then DRT-1231, a pin
# without an access point, in its detailed route's third iteration),
# after R18's segmentation fault.
$(1)_ROUTED := 6_route.odb
# The layout that the finish stage starts from: a level with an eco route
# script (the top) gives the far loads of wire-limited nets a buffer after
# the eco and routes them again (6_eco_route.odb); the tile starts from
# its routed layout.
$(1)_FINISH := $(if $(wildcard flow/$(1)/eco_route.tcl),6_eco_route.odb,6_route.odb)

$(1)-cts:         $$($(1)_DIR)/5_cts.odb
$(1)-grt:         $$($(1)_DIR)/6_1_grt.odb
$(1)-route:       $$($(1)_DIR)/6_route.odb
$(1)-route_repair: $$($(1)_DIR)/6_repair.odb
$(1)-eco:         $$($(1)_DIR)/6_eco.odb
$(1)-eco_route:   $$($(1)_DIR)/6_eco_route.odb
$(1)-final:       $$($(1)_DIR)/6_final.odb
$(1)-final_views: $$($(1)_DIR)/final_views/$(1).lef

$$($(1)_STAMPS)/cts: FORCE $$($(1)_DIR)/4_place.odb $(call stage_script,$(1),cts) $$($(1)_CORNERS) \
  $$(call sdc_files,$(1)) $$($(1)_CTS_FILES)
	$$(call hash_inputs,$(1),Global routing)
$$($(1)_DIR)/5_cts.odb: $$($(1)_STAMPS)/cts
	$$(call run_stage,$(1),cts,$(call level_openroad,$(1)) $(call stage_script,$(1),cts))

$$($(1)_STAMPS)/grt: FORCE $$($(1)_DIR)/5_cts.odb $(call stage_script,$(1),global_route) $$($(1)_CORNERS) \
  $$(call sdc_files,$(1)) $$($(1)_GRT_FILES)
	$$(call hash_inputs,$(1),Detailed routing)
$$($(1)_DIR)/6_1_grt.odb: $$($(1)_STAMPS)/grt
	$$(call run_stage,$(1),grt,$(call level_openroad,$(1)) $(call stage_script,$(1),global_route))

$$($(1)_STAMPS)/route: FORCE $$($(1)_DIR)/6_1_grt.odb flow/common/route.tcl $$($(1)_SETUP)
	$$(call hash_inputs,$(1),Finish)
$$($(1)_DIR)/6_route.odb: $$($(1)_STAMPS)/route
	$$(call run_stage,$(1),route,$(call level_openroad,$(1)) flow/common/route.tcl)

# A level with a repair script of its own can repair the routed layout
# on extracted parasitics and route the changed nets again, the
# extraction in a session of its own (make LEVEL-route_repair, out of
# the chain, see above). On run R11 the stage's incremental detailed route stood
# at 916,769 violations at 30% of its first iteration, and in R18 at
# 2,387,438 after it before a segmentation fault, both with the extraction
# in the repair's session; a trial on R19 with the extraction apart routed
# clean (R19 record, section 7).
$$($(1)_STAMPS)/route_repair: FORCE $$($(1)_DIR)/6_route.odb flow/$(1)/route_repair.tcl $$(wildcard flow/$(1)/route_extract.tcl) \
  $$(wildcard flow/$(1)/sram_hold.tcl) $$($(1)_CORNERS) $$(call sdc_files,$(1))
	$$(call hash_inputs,$(1),Finish)
$$($(1)_DIR)/6_repair.odb: $$($(1)_STAMPS)/route_repair
	$$(call run_stage,$(1),route_extract,$(call level_openroad,$(1)) flow/$(1)/route_extract.tcl)
	$$(call run_stage,$(1),route_repair,$(call level_openroad,$(1)) flow/$(1)/route_repair.tcl)

$$($(1)_STAMPS)/eco: FORCE $$($(1)_DIR)/$$($(1)_ROUTED) $(call stage_script,$(1),eco) $$($(1)_CORNERS) \
  $$(call sdc_files,$(1))
	$$(call hash_inputs,$(1),end)
$$($(1)_DIR)/6_eco.odb: $$($(1)_STAMPS)/eco
	$$(call run_stage,$(1),eco,$(call level_openroad,$(1)) $(call stage_script,$(1),eco))

$$($(1)_STAMPS)/eco_route: FORCE $$($(1)_DIR)/6_eco.odb $$($(1)_DIR)/$$($(1)_ROUTED) $$(wildcard flow/$(1)/eco_route.tcl) \
  $$($(1)_CORNERS) $$(call sdc_files,$(1))
	$$(call hash_inputs,$(1),end)
$$($(1)_DIR)/6_eco_route.odb: $$($(1)_STAMPS)/eco_route
	$$(call run_stage,$(1),eco_route,$(call level_openroad,$(1)) flow/$(1)/eco_route.tcl)

$$($(1)_STAMPS)/final: FORCE $$($(1)_DIR)/6_eco.odb $$($(1)_DIR)/$$($(1)_FINISH) flow/common/finish.tcl $$($(1)_CORNERS) \
  $$(call sdc_files,$(1)) $$($(1)_BLOCK_GDS)
	$$(call hash_inputs,$(1),end)
$$($(1)_DIR)/6_final.odb: $$($(1)_STAMPS)/final
	$$(call run_stage,$(1),final,$(call level_openroad,$(1)) flow/common/finish.tcl,FINISH_DB=$$($(1)_FINISH))

$$(foreach file,6_final.gds 6_final.v 6_final.spef 6_final.def,$$($(1)_DIR)/$$(file)): $$($(1)_DIR)/6_final.odb ;

# Routed views for the level above, one session a corner as for the placed ones
$$($(1)_STAMPS)/final_views: FORCE $$($(1)_DIR)/6_final.odb flow/common/final_views.tcl flow/common/view_derates.tcl scripts/lef_pin_access.py \
  scripts/view_hold_merge.py scripts/view_derate_offsets.py $$(wildcard flow/$(1)/views.tcl) $$($(1)_SETUP) $$(call sdc_files,$(1))
	$$(call hash_inputs,$(1),end)
$$($(1)_DIR)/final_views/$(1).lef: $$($(1)_STAMPS)/final_views
	@mkdir -p $$($(1)_DIR)/final_views
	$$(call run_stage,$(1),final_views_SS,$(call level_openroad,$(1)) flow/common/final_views.tcl,CORNER=SS)
	$$(call run_stage,$(1),final_views_TT,$(call level_openroad,$(1)) flow/common/final_views.tcl,CORNER=TT)
	$$(call run_stage,$(1),final_views_FF,$(call level_openroad,$(1)) flow/common/final_views.tcl,CORNER=FF)

$$(foreach corner,SS TT FF,$$($(1)_DIR)/final_views/$(1)_$$(corner).lib) $$($(1)_DIR)/final_views/$(1).v: \
  $$($(1)_DIR)/final_views/$(1).lef ;

# The floorplan, scan, flavour and channel rules again, on the routed level
$(1)-final-check: $$($(1)_DIR)/6_final.odb
	CHECK_ARGS='-placed $$< -floorplan $$($(1)_DIR)/2_floorplan.odb -config flow/$(1)/config.tcl $$($(1)_CHECK)' \
	  $(OPENROAD) scripts/check_floorplan.tcl

.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-eco_route $(1)-final $(1)-final_views $(1)-final-check
endef

$(foreach level,$(ROUTED_LEVELS),$(eval $(call routed_rules,$(level))))
include mk/checks.mk
include mk/ir.mk
include mk/flat_timing.mk
include mk/handoff.mk
include mk/clock_gating.mk
include mk/integration.mk
include mk/signoff.mk
