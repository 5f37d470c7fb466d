PSE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(PSE_ROOT)/build
FLOW_THREADS ?= 7
flow_threads = $(or $(FLOW_THREADS_$(1)),$(FLOW_THREADS))

# cells and threshold voltages
FLOW_VT ?= LVT RVT
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# levels
FLOW_DESIGN_tile := pse_tile
FLOW_DESIGN_condition := pse_condition
FLOW_DESIGN_top := pse_top
FLOW_MACROS_tile := fakeram7_64x256 fakeram7_256x32 fakeram_256x64
FLOW_MACROS_condition := fakeram_256x128 fakeregfile_64x64
FLOW_MACROS_top :=
FLOW_BLOCKS_top := tile condition
# clock-tree scripts after the gates' delays, which the level's settings name in clock_balance_scripts
FLOW_CLOCK_SCRIPTS_top := clock_leaves.tcl clock_balance.tcl
FLOW_CLOCK_SCRIPTS_condition := clock_balance.tcl
# levels whose routed repair starts with clock edits (flow/scripts/eco_clock.tcl, sourced by the level's eco.tcl)
FLOW_ECO_CLOCK_top := 1
FLOW_ECO_CLOCK_condition := 1

# sources, which a run may point elsewhere (FLOW_RTL_tile=...)
FLOW_RTL ?= $(sort $(wildcard $(PSE_ROOT)/rtl/*.sv))
FLOW_RTL_tile ?= $(FLOW_RTL)
FLOW_RTL_condition ?= $(FLOW_RTL)
FLOW_RTL_top ?= $(FLOW_RTL)
FLOW_SDC_tile ?= $(PSE_ROOT)/flow/constraints/tile_func.sdc
FLOW_SDC_condition ?= $(PSE_ROOT)/flow/constraints/condition_func.sdc
FLOW_SDC_top ?= $(PSE_ROOT)/flow/constraints/top_func.sdc
FLOW_SDC_COMMON := $(PSE_ROOT)/flow/constraints/derates.sdc /opt/signoff/sdc.tcl

FLOW_STAGES := floorplan macros pins taps grid scan place detail cts repair groute route eco final
FLOW_DB_floorplan := 2_1_floorplan
FLOW_DB_macros := 2_2_macros
FLOW_DB_pins := 2_3_pins
FLOW_DB_taps := 2_4_taps
FLOW_DB_grid := 2_5_grid
FLOW_DB_scan := 2_6_scan
FLOW_DB_place := 3_place
FLOW_DB_detail := 3_detail
FLOW_DB_cts := 4_1_cts
FLOW_DB_repair := 4_2_repair
FLOW_DB_groute := 5_1_grt
FLOW_DB_route := 5_2_route
FLOW_DB_eco := 5_3_eco
FLOW_DB_final := 6_final
FLOW_PREVIOUS_floorplan := synth
FLOW_PREVIOUS_macros := floorplan
FLOW_PREVIOUS_pins := macros
FLOW_PREVIOUS_taps := pins
FLOW_PREVIOUS_grid := taps
FLOW_PREVIOUS_scan := grid
FLOW_PREVIOUS_place := scan
FLOW_PREVIOUS_detail := place
FLOW_PREVIOUS_cts := detail
FLOW_PREVIOUS_repair := cts
FLOW_PREVIOUS_groute := repair
FLOW_PREVIOUS_route := groute
FLOW_PREVIOUS_eco := route
FLOW_PREVIOUS_final := eco

FLOW_SCRIPTS := $(PSE_ROOT)/flow/scripts
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7

# Inputs of each stage, besides the stamp of the stage before. A stage is redone when the hash over these
# files' contents and its settings changes, never because of a file's date.
flow_inputs_synth = $(FLOW_RTL_$(1)) $(wildcard $(PSE_ROOT)/flow/$(1)/config.mk $(PSE_ROOT)/flow/$(1)/canonicalize.tcl) \
  $(PSE_ROOT)/flow/synth.mk $(FLOW_SDC_$(1))
flow_inputs_floorplan = $(FLOW_SCRIPTS)/common.tcl $(FLOW_SCRIPTS)/floorplan.tcl $(PSE_ROOT)/flow/$(1)/floorplan.tcl \
  $(PSE_ROOT)/flow/$(1)/settings.tcl \
  $(FLOW_SDC_$(1)) $(FLOW_SDC_COMMON) $(call flow_block_views,$(1)) $(if $(FLOW_BLOCKS_$(1)),$(FLOW_SCRIPTS)/block_lef.tcl)
flow_inputs_macros = $(FLOW_SCRIPTS)/macros.tcl $(PSE_ROOT)/flow/$(1)/macros.tcl
flow_inputs_pins = $(FLOW_SCRIPTS)/pins.tcl
flow_inputs_taps = $(FLOW_SCRIPTS)/taps.tcl
flow_inputs_grid = $(FLOW_SCRIPTS)/grid.tcl $(PSE_ROOT)/flow/$(1)/grid.tcl $(FLOW_SCRIPTS)/partition_grid.tcl
flow_inputs_scan = $(FLOW_SCRIPTS)/scan.tcl
flow_inputs_place = $(FLOW_SCRIPTS)/place.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl $(wildcard $(PSE_ROOT)/flow/$(1)/regions.tcl)
flow_inputs_detail = $(FLOW_SCRIPTS)/detail.tcl
flow_inputs_cts = $(FLOW_SCRIPTS)/cts.tcl $(FLOW_SCRIPTS)/clock_gates.tcl $(foreach script,$(FLOW_CLOCK_SCRIPTS_$(1)),$(FLOW_SCRIPTS)/$(script))
flow_inputs_repair = $(FLOW_SCRIPTS)/repair.tcl
flow_inputs_groute = $(FLOW_SCRIPTS)/groute.tcl $(wildcard $(PSE_ROOT)/flow/$(1)/groute.tcl) \
  $(if $(wildcard $(PSE_ROOT)/flow/$(1)/groute.tcl),$(FLOW_SCRIPTS)/clock_leaves.tcl)
flow_inputs_route = $(FLOW_SCRIPTS)/route.tcl $(wildcard $(PSE_ROOT)/flow/$(1)/route.tcl)
flow_inputs_eco = $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/eco_extract.tcl $(wildcard $(PSE_ROOT)/flow/$(1)/route.tcl $(PSE_ROOT)/flow/$(1)/eco.tcl) \
  $(if $(FLOW_ECO_CLOCK_$(1)),$(FLOW_SCRIPTS)/eco_clock.tcl)
flow_inputs_final = $(FLOW_SCRIPTS)/final.tcl $(FLOW_SCRIPTS)/block_views.tcl
flow_settings = $(FLOW_VT) | $(FLOW_DONT_USE) | $(call flow_threads,$(1))

# views of a routed level, and those of the hardened blocks that a level instantiates
flow_corners := slow typical fast
flow_block_views_of = $(FLOW_BUILD)/$(1)/views/$(FLOW_DESIGN_$(1)).lef \
  $(foreach corner,$(flow_corners),$(FLOW_BUILD)/$(1)/views/$(FLOW_DESIGN_$(1))_$(corner).lib)
flow_block_views = $(foreach block,$(FLOW_BLOCKS_$(1)),$(call flow_block_views_of,$(block)))
flow_block_gds = $(foreach block,$(FLOW_BLOCKS_$(1)),$(FLOW_BUILD)/$(block)/final.gds)

# the router's copies of the blocks' LEF views, without the obstruction on the blocks' top layer (block_lef.tcl)
FLOW_BLOCK_TOP_LAYER := M6
flow_block_router_lefs = $(foreach block,$(FLOW_BLOCKS_$(1)),$(FLOW_BUILD)/$(1)/blocks/$(FLOW_DESIGN_$(block)).lef)

flow_environment = PSE_ROOT=$(PSE_ROOT) PSE_LEVEL=$(1) PSE_DESIGN=$(FLOW_DESIGN_$(1)) PSE_BUILD=$(FLOW_BUILD)/$(1) \
  PSE_STAGE_DIR=$(FLOW_BUILD)/$(1)/stages PSE_PLATFORM=$(FLOW_PLATFORM) PSE_VT="$(FLOW_VT)" \
  PSE_MACROS="$(FLOW_MACROS_$(1))" PSE_DONT_USE="$(FLOW_DONT_USE)" PSE_SDC=$(FLOW_SDC_$(1)) \
  PSE_NETLIST=$(FLOW_BUILD)/$(1)/synth/$(FLOW_DESIGN_$(1)).v \
  PSE_BLOCK_LEFS="$(call flow_block_router_lefs,$(1))" \
  PSE_BLOCK_VIEW_LEFS="$(filter %.lef,$(call flow_block_views,$(1)))" \
  PSE_BLOCK_LIBS_SLOW="$(filter %_slow.lib,$(call flow_block_views,$(1)))" \
  PSE_BLOCK_LIBS_TYPICAL="$(filter %_typical.lib,$(call flow_block_views,$(1)))" \
  PSE_BLOCK_LIBS_FAST="$(filter %_fast.lib,$(call flow_block_views,$(1)))"

# openroad in batch, with a fixed thread count so that runs repeat exactly
flow_openroad = mkdir -p $(FLOW_BUILD)/$(1)/stages $(FLOW_BUILD)/$(1)/logs && start=$$(date +%s) && \
  { env $(call flow_environment,$(1)) $(4) openroad -exit -no_init -no_splash -threads $(call flow_threads,$(1)) \
    $(3) > $(FLOW_BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -n 20 $(FLOW_BUILD)/$(1)/logs/$(2).log; false; }; } && \
  echo "$(2) $$(( $$(date +%s) - start )) s" >> $(FLOW_BUILD)/$(1)/logs/times.txt

# one target of the stock flow, with this project's design and cell settings
flow_orfs = start=$$(date +%s) && $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PSE_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(FLOW_BUILD)/$(1)/orfs NUM_CORES=$(call flow_threads,$(1)) PSE_ROOT=$(PSE_ROOT) \
  PSE_RTL_FILES="$(FLOW_RTL_$(1))" ASAP7_USE_VT="$(FLOW_VT)" DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  $(2) > $(FLOW_BUILD)/$(1)/logs/$(3).log 2>&1 || { tail -n 20 $(FLOW_BUILD)/$(1)/logs/$(3).log; false; } && \
  echo "$(3) $$(( $$(date +%s) - start )) s" >> $(FLOW_BUILD)/$(1)/logs/times.txt

FORCE:

define flow_level
# Synthesis reads every source file, so it first writes a canonical form of the level's own design; the netlist
# is redone only when that form, or a setting, changes.
$(FLOW_BUILD)/$(1)/stamps/sources.hash: FORCE
	@mkdir -p $$(@D)
	@{ echo "$(call flow_settings,$(1))"; cat $(call flow_inputs_synth,$(1)); } | sha256sum > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@; rm -f $$@.new

$(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_1_yosys_canonicalize.rtlil: $(FLOW_BUILD)/$(1)/stamps/sources.hash
	@mkdir -p $(FLOW_BUILD)/$(1)/logs
	@$$(call flow_orfs,$(1),do-yosys-canonicalize,canonicalize)

$(FLOW_BUILD)/$(1)/stamps/synth.hash: $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_1_yosys_canonicalize.rtlil FORCE
	@{ echo "$(call flow_settings,$(1))"; cat $$< $(filter-out $(FLOW_RTL_$(1)),$(call flow_inputs_synth,$(1))); } | sha256sum > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@; rm -f $$@.new

$(foreach stage,$(FLOW_STAGES),
$(FLOW_BUILD)/$(1)/stamps/$(stage).hash: $(FLOW_BUILD)/$(1)/stamps/$(FLOW_PREVIOUS_$(stage)).hash $(call flow_inputs_$(stage),$(1)) FORCE
	@{ cat $$<; cat $(call flow_inputs_$(stage),$(1)); } | sha256sum > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@; rm -f $$@.new
)

# synthesis in the stock flow
$(FLOW_BUILD)/$(1)/synth/$(FLOW_DESIGN_$(1)).v: $(FLOW_BUILD)/$(1)/stamps/synth.hash
	@mkdir -p $$(@D)
	@echo "synth $(1)"
	@$$(call flow_orfs,$(1),do-yosys,synth)
	@cp $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@
	@cp $(FLOW_BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(FLOW_BUILD)/$(1)/synth/

$(foreach block,$(FLOW_BLOCKS_$(1)),
$(FLOW_BUILD)/$(1)/blocks/$(FLOW_DESIGN_$(block)).lef: $(FLOW_BUILD)/$(block)/views/$(FLOW_DESIGN_$(block)).lef $(FLOW_SCRIPTS)/block_lef.tcl
	@mkdir -p $$(@D)
	@tclsh $(FLOW_SCRIPTS)/block_lef.tcl $(FLOW_BLOCK_TOP_LAYER) $$< $$@.new
	@cmp -s $$@.new $$@ && rm -f $$@.new || mv $$@.new $$@
)

$(FLOW_BUILD)/$(1)/stages/$(FLOW_DB_floorplan).odb: $(FLOW_BUILD)/$(1)/stamps/floorplan.hash $(FLOW_BUILD)/$(1)/synth/$(FLOW_DESIGN_$(1)).v \
  $(call flow_block_router_lefs,$(1))
	@echo "floorplan $(1)"
	@$$(call flow_openroad,$(1),floorplan,$(FLOW_SCRIPTS)/floorplan.tcl)

$(foreach stage,$(filter-out floorplan,$(FLOW_STAGES)),
$(FLOW_BUILD)/$(1)/stages/$(FLOW_DB_$(stage)).odb: $(FLOW_BUILD)/$(1)/stamps/$(stage).hash $(FLOW_BUILD)/$(1)/stages/$(FLOW_DB_$(FLOW_PREVIOUS_$(stage))).odb
	@echo "$(stage) $(1)"
	@$$(call flow_openroad,$(1),$(stage),$(FLOW_SCRIPTS)/$(stage).tcl)
)

$(FLOW_BUILD)/$(1)/stamps/image.hash: $(FLOW_BUILD)/$(1)/stamps/detail.hash $(FLOW_SCRIPTS)/image.tcl FORCE
	@{ cat $$<; cat $(FLOW_SCRIPTS)/image.tcl; } | sha256sum > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@; rm -f $$@.new

$(FLOW_BUILD)/$(1)/$(1)_placed.png: $(FLOW_BUILD)/$(1)/stamps/image.hash $(FLOW_BUILD)/$(1)/stages/3_detail.odb
	@echo "image $(1)"
	@$$(call flow_openroad,$(1),image,$(FLOW_SCRIPTS)/image.tcl,QT_QPA_PLATFORM=offscreen PSE_IMAGE_STAGE=3_detail PSE_IMAGE_NAME=placed)

$(FLOW_BUILD)/$(1)/stamps/routed_image.hash: $(FLOW_BUILD)/$(1)/stamps/final.hash $(FLOW_SCRIPTS)/image.tcl FORCE
	@{ cat $$<; cat $(FLOW_SCRIPTS)/image.tcl; } | sha256sum > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@; rm -f $$@.new

$(FLOW_BUILD)/$(1)/$(1)_routed.png: $(FLOW_BUILD)/$(1)/stamps/routed_image.hash $(FLOW_BUILD)/$(1)/stages/6_final.odb
	@echo "image $(1), routed"
	@$$(call flow_openroad,$(1),routed_image,$(FLOW_SCRIPTS)/image.tcl,QT_QPA_PLATFORM=offscreen PSE_IMAGE_STAGE=6_final PSE_IMAGE_NAME=routed)

# GDS: the routed level's wiring with the cells' layouts and the hardened blocks' GDS
$(FLOW_BUILD)/$(1)/stamps/gds.hash: $(FLOW_BUILD)/$(1)/stamps/final.hash $(FLOW_SCRIPTS)/gds.py $(call flow_block_gds,$(1)) FORCE
	@{ cat $$<; cat $(FLOW_SCRIPTS)/gds.py; cat /dev/null $(call flow_block_gds,$(1)) | sha256sum; } | sha256sum > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@; rm -f $$@.new

$(FLOW_BUILD)/$(1)/final.gds: $(FLOW_BUILD)/$(1)/stamps/gds.hash $(FLOW_BUILD)/$(1)/stages/6_final.odb
	@echo "gds $(1)"
	@start=$$$$(date +%s); QT_QPA_PLATFORM=offscreen klayout -zz -r $(FLOW_SCRIPTS)/gds.py \
	  -rd tech=$(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  -rd lefs="$(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(FLOW_VT),$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt:%VT=%)_1x_220121a.lef) $(foreach macro,$(FLOW_MACROS_$(1)),$(FLOW_PLATFORM)/lef/$(macro).lef) $(filter %.lef,$(call flow_block_views,$(1)))" \
	  -rd def_file=$(FLOW_BUILD)/$(1)/final.def -rd wires=$(FLOW_BUILD)/$(1)/final.wires -rd top=$(FLOW_DESIGN_$(1)) \
	  -rd gds="$(foreach vt,$(FLOW_VT),$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt:%VT=%)_220121a.gds) $(call flow_block_gds,$(1))" \
	  -rd out=$(FLOW_BUILD)/$(1)/final.new.gds -rd allow_empty='fake(ram|regfile).*' > $(FLOW_BUILD)/$(1)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(FLOW_BUILD)/$(1)/logs/gds.log; false; } && \
	mv $(FLOW_BUILD)/$(1)/final.new.gds $$@ && echo "gds $$$$(( $$$$(date +%s) - start )) s" >> $(FLOW_BUILD)/$(1)/logs/times.txt

# views of the routed level for the one above, one corner a session, from constraints without a driving cell
$(FLOW_BUILD)/$(1)/stamps/views.hash: $(FLOW_BUILD)/$(1)/stamps/final.hash $(FLOW_SCRIPTS)/views.tcl FORCE
	@{ cat $$<; cat $(FLOW_SCRIPTS)/views.tcl; } | sha256sum > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@; rm -f $$@.new

$(FLOW_BUILD)/$(1)/views/$(FLOW_DESIGN_$(1)).lef $(FLOW_BUILD)/$(1)/views/$(FLOW_DESIGN_$(1))_slow.lib &: $(FLOW_BUILD)/$(1)/stamps/views.hash $(FLOW_BUILD)/$(1)/stages/6_final.odb
	@echo "views $(1), slow corner"
	@$$(call flow_openroad,$(1),views_slow,$(FLOW_SCRIPTS)/views.tcl,PSE_CORNER=slow PSE_NO_DRIVER=1)

$(foreach corner,typical fast,
$(FLOW_BUILD)/$(1)/views/$(FLOW_DESIGN_$(1))_$(corner).lib: $(FLOW_BUILD)/$(1)/stamps/views.hash $(FLOW_BUILD)/$(1)/stages/6_final.odb
	@echo "views $(1), $(corner) corner"
	@$$(call flow_openroad,$(1),views_$(corner),$(FLOW_SCRIPTS)/views.tcl,PSE_CORNER=$(corner) PSE_NO_DRIVER=1)
)

.PHONY: synth-$(1) floorplan-$(1) place-$(1) route-$(1) gds-$(1) views-$(1) layout-$(1) check-floorplan-$(1) clean-$(1)
views-$(1): $(call flow_block_views_of,$(1))
synth-$(1): $(FLOW_BUILD)/$(1)/synth/$(FLOW_DESIGN_$(1)).v
floorplan-$(1): $(FLOW_BUILD)/$(1)/stages/2_5_grid.odb
place-$(1): $(FLOW_BUILD)/$(1)/stages/3_detail.odb $(FLOW_BUILD)/$(1)/$(1)_placed.png
route-$(1): $(FLOW_BUILD)/$(1)/stages/6_final.odb
gds-$(1): $(FLOW_BUILD)/$(1)/final.gds
layout-$(1): $(FLOW_BUILD)/$(1)/final.gds $(FLOW_BUILD)/$(1)/$(1)_routed.png $(call flow_block_views_of,$(1))
check-floorplan-$(1): $(FLOW_BUILD)/$(1)/stages/3_detail.odb
	@$$(call flow_openroad,$(1),check_floorplan,$(PSE_ROOT)/scripts/check_floorplan.tcl)
clean-$(1):
	rm -rf $(FLOW_BUILD)/$(1)/stages $(FLOW_BUILD)/$(1)/stamps $(FLOW_BUILD)/$(1)/synth $(FLOW_BUILD)/$(1)/orfs \
	  $(FLOW_BUILD)/$(1)/views $(FLOW_BUILD)/$(1)/logs $(FLOW_BUILD)/$(1)/final.*
endef

$(foreach level,tile condition top,$(eval $(call flow_level,$(level))))

# the whole engine at a small size for the README (flow/scripts/engine_image.tcl)
$(FLOW_BUILD)/top/engine.png: $(FLOW_BUILD)/top/stages/6_final.odb $(FLOW_SCRIPTS)/engine_image.tcl
	@echo "image top, engine"
	@$(call flow_openroad,top,engine_image,$(FLOW_SCRIPTS)/engine_image.tcl,QT_QPA_PLATFORM=offscreen PSE_IMAGE_STAGE=6_final)
