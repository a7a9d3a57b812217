# ============================================================================
# Makefile
# Implementation flow of Tulle-RDR by level and stage
# ============================================================================

THREADS ?= 4
LEVELS  := rdr_tile tulle_rdr
BUILD   := build

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
YOSYS    := yosys -c
TIMED    := /usr/bin/time -f "%e s, %M kB"

export THREADS
export TMPDIR := /tmp

.DELETE_ON_ERROR:
.PHONY: help FORCE $(foreach level,$(LEVELS),$(level)-synth $(level)-floorplan $(level)-pdn \
  $(level)-global $(level)-place $(level)-views $(level)-check clean-$(level)) check-cases

help:
	@echo "Targets, for LEVEL in $(LEVELS):"
	@echo "  LEVEL-synth       Yosys netlist             build/LEVEL/1_synth.v"
	@echo "  LEVEL-floorplan   scan flops, outline, pins build/LEVEL/2_floorplan.odb"
	@echo "  LEVEL-pdn         power grid                build/LEVEL/3_pdn.odb"
	@echo "  LEVEL-global      global placement, chains  build/LEVEL/4_1_global.odb"
	@echo "  LEVEL-place       repair, detailed place    build/LEVEL/4_place.odb"
	@echo "  LEVEL-views       abstract LEF, Liberty     build/LEVEL/views/"
	@echo "  LEVEL-check       floorplan and scan check of the placed level"
	@echo "  check-cases       shows that the check catches each bad case"
	@echo "  clean-LEVEL       removes build/LEVEL"
	@echo "Variables: THREADS=$(THREADS)"

FORCE:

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
	  $(4) LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) CONFIG=flow/$(1)/config.tcl \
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
$(1)_BLOCK_VIEWS := $(foreach block,$($(1)_BLOCKS),$(BUILD)/$(block)/views/$(block).lef \
  $(foreach corner,SS TT FF,$(BUILD)/$(block)/views/$(block)_$(corner).lib))

$(1)-synth:     $$($(1)_DIR)/1_synth.v
$(1)-floorplan: $$($(1)_DIR)/2_floorplan.odb
$(1)-pdn:       $$($(1)_DIR)/3_pdn.odb
$(1)-global:    $$($(1)_DIR)/4_1_global.odb
$(1)-place:     $$($(1)_DIR)/4_place.odb
$(1)-views:     $$($(1)_DIR)/views/$(1).lef

$$($(1)_STAMPS)/synth: FORCE flow/common/synth.tcl flow/$(1)/config.tcl $$(call rtl_files,$(1)) \
  $$($(1)_BLOCK_VIEWS)
	$$(call hash_inputs,$(1),Floorplan)
$$($(1)_DIR)/1_synth.v: $$($(1)_STAMPS)/synth
	$$(call run_stage,$(1),synth,$(YOSYS) flow/common/synth.tcl)

$$($(1)_STAMPS)/floorplan: FORCE $$($(1)_DIR)/1_synth.v flow/common/floorplan.tcl \
  flow/$(1)/floorplan.tcl scripts/scan.tcl $$($(1)_SETUP) $$(call sdc_files,$(1)) $$($(1)_BLOCK_VIEWS)
	$$(call hash_inputs,$(1),Power grid)
$$($(1)_DIR)/2_floorplan.odb: $$($(1)_STAMPS)/floorplan
	$$(call run_stage,$(1),floorplan,$(OPENROAD) flow/common/floorplan.tcl)

$$($(1)_STAMPS)/pdn: FORCE $$($(1)_DIR)/2_floorplan.odb flow/common/pdn.tcl flow/$(1)/pdn.tcl $$($(1)_SETUP)
	$$(call hash_inputs,$(1),Placement)
$$($(1)_DIR)/3_pdn.odb: $$($(1)_STAMPS)/pdn
	$$(call run_stage,$(1),pdn,$(OPENROAD) flow/common/pdn.tcl)

$$($(1)_STAMPS)/global: FORCE $$($(1)_DIR)/3_pdn.odb flow/common/global_place.tcl scripts/scan.tcl \
  $$($(1)_SETUP) $$(call sdc_files,$(1))
	$$(call hash_inputs,$(1),end)
$$($(1)_DIR)/4_1_global.odb: $$($(1)_STAMPS)/global
	$$(call run_stage,$(1),global,$(OPENROAD) flow/common/global_place.tcl)

$$($(1)_STAMPS)/place: FORCE $$($(1)_DIR)/4_1_global.odb flow/common/place.tcl \
  $$($(1)_SETUP) $$(call sdc_files,$(1))
	$$(call hash_inputs,$(1),end)
$$($(1)_DIR)/4_place.odb: $$($(1)_STAMPS)/place
	$$(call run_stage,$(1),place,$(OPENROAD) flow/common/place.tcl)

# One session a corner, so that no view takes another corner's delays
$$($(1)_STAMPS)/views: FORCE $$($(1)_DIR)/4_place.odb flow/common/views.tcl \
  $$($(1)_SETUP) $$(call sdc_files,$(1))
	$$(call hash_inputs,$(1),end)
$$($(1)_DIR)/views/$(1).lef: $$($(1)_STAMPS)/views
	@mkdir -p $$($(1)_DIR)/views
	$$(call run_stage,$(1),views_SS,$(OPENROAD) flow/common/views.tcl,CORNER=SS)
	$$(call run_stage,$(1),views_TT,$(OPENROAD) flow/common/views.tcl,CORNER=TT)
	$$(call run_stage,$(1),views_FF,$(OPENROAD) flow/common/views.tcl,CORNER=FF)

$$(foreach corner,SS TT FF,$$($(1)_DIR)/views/$(1)_$$(corner).lib): $$($(1)_DIR)/views/$(1).lef ;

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

tulle_rdr_CHECK := -pin_side {clk west} -pin_side {rst_n west} -pin_side {msk_* west} \
  -pin_side {scan_* west} -pin_side {rnd_* east} -pin_side {bus_in_* north} \
  -pin_side {bus_out_* south} -top_layer M7 -supply_layer M9 -chains 129 -chain_max 450 \
  -slvt_max 0.28 -macro_orient {*u_tile {R0 MX}}

tulle_rdr_BLOCKS := rdr_tile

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
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

include mk/test.mk
