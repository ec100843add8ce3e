# =============================================================================
# route.mk  Routing, fill and GDS stages of each hardened level
# =============================================================================

# Included after flow/flow.mk, whose layout_stage macro and settings it uses.

ROUTE_THREADS ?= 6
ROUTE_HOOKS   ?= tools/route_hooks.tcl
STREAM_PYTHON ?= $(or $(PYTHON_EXE),python3)

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
# The DEF is streamed with the platform's layer map. Kit cells stay instances
# of their own GDS cells, and the SRAMs, which the kit gives as LEF alone,
# stay empty cells of their own name.
STREAM_TECH   = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS      = $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
STREAM_EMPTY  = fakeram.*

# A level's hardened blocks come from their own final GDS.
block_gds     = $(foreach block,$($(1)_BLOCKS),$(BUILD_DIR)/$(block)/6_final.gds)

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
# The hooks of the routing stages and the procs they share reach them here,
# with a stamp of their own, so that a change to them redoes the stages too.
route_env = FLOW_ROUTE_HOOKS=$(ROUTE_HOOKS)

# Levels in ECO_LEVELS get a timing ECO on their routed database before
# fill (flow/common/eco.tcl).
ECO_LEVELS   ?= range_indexer
route_stages  = 5_1_grt 5_2_route 5_3_eco 6_final
layout_stage_names = 2_1_floorplan 2_2_pdn 2_3_scan 3_1_seed 3_2_chains 3_3_place 3_4_legal 4_1_cts
final_input   = $(BUILD_DIR)/$(1)/$(if $(filter $(1),$(ECO_LEVELS)),5_3_eco,5_2_route).odb

# $(1) level
define route_rules
$(call layout_stage,$(1),5_1_grt,global_route,$(BUILD_DIR)/$(1)/4_1_cts.odb)
$(call layout_stage,$(1),5_2_route,route,$(BUILD_DIR)/$(1)/5_1_grt.odb)
$(if $(filter $(1),$(ECO_LEVELS)),$(call layout_stage,$(1),5_3_eco,eco,$(BUILD_DIR)/$(1)/5_2_route.odb))
$(call layout_stage,$(1),6_final,finish,$(call final_input,$(1)))

$(BUILD_DIR)/$(1)/route_settings.stamp: FORCE
	@STAMP_SETTINGS='$$(strip $$(route_env))' $(STAMP) $$@ $(ROUTE_HOOKS) flow/common/routing.tcl

$(foreach stage,$(route_stages),$(BUILD_DIR)/$(1)/$(stage).odb): $(BUILD_DIR)/$(1)/route_settings.stamp
$(foreach stage,$(route_stages),$(BUILD_DIR)/$(1)/$(stage).odb): export FLOW_ROUTE_HOOKS = $(ROUTE_HOOKS)
$(foreach stage,$(route_stages),$(BUILD_DIR)/$(1)/$(stage).stamp $(BUILD_DIR)/$(1)/$(stage).odb \
	  $(BUILD_DIR)/$(1)/$(stage).png): private TOOL_THREADS = $(ROUTE_THREADS)

$(BUILD_DIR)/$(1)/6_final.gds.stamp: FORCE | $(BUILD_DIR)/$(1)/6_final.odb $(call block_gds,$(1))
	@STAMP_SETTINGS='$(STREAM_EMPTY)' $(STAMP) $$@ $(BUILD_DIR)/$(1)/6_final.def flow/common/stream.py \
	    $(STREAM_TECH) $(CELL_LEFS) $(call macro_lefs,$(1)) $(CELL_GDS) $(call block_gds,$(1))

$(BUILD_DIR)/$(1)/6_final.gds: $(BUILD_DIR)/$(1)/6_final.gds.stamp
	@echo "stream     $(1) 6_final"
	@$(STREAM_PYTHON) flow/common/stream.py --def $(BUILD_DIR)/$(1)/6_final.def --top $(1) \
	    --tech $(STREAM_TECH) --lef $(CELL_LEFS) $(call macro_lefs,$(1)) --gds $(CELL_GDS) $(call block_gds,$(1)) \
	    --allow-empty '$(STREAM_EMPTY)' --blocks $($(1)_BLOCKS) --output $$@ > $(BUILD_DIR)/$(1)/logs/6_final_gds.log 2>&1 \
	    || { tail -n 30 $(BUILD_DIR)/$(1)/logs/6_final_gds.log; exit 1; }

# Placed cells by the stage and kind that added them, from each stage's DEF
.PHONY: $(1)-cells
$(1)-cells: $(BUILD_DIR)/$(1)/6_final.odb
	@$(PYTHON) scripts/cell_account.py --level $(1) --synth $(BUILD_DIR)/$(1)/1_synth.v \
	    --lef $(CELL_LEFS) $(call macro_lefs,$(1)) \
	    --stages $$(foreach stage,$(layout_stage_names) $(filter-out $(if $(filter $(1),$(ECO_LEVELS)),,5_3_eco),$(route_stages)), \
	        $$(stage)=$(BUILD_DIR)/$(1)/$$(stage).def) \
	    | tee $(BUILD_DIR)/$(1)/reports/cells.txt

# Hold cells of the final layout with the paths that they pad, FF alone
# loaded so that the clock arrivals are the fast corner's
.PHONY: $(1)-hold-paths
$(1)-hold-paths: $(BUILD_DIR)/$(1)/6_final.odb
	@$$(call layout_env,$(1)) FLOW_CORNERS=ff FLOW_INPUT=$(BUILD_DIR)/$(1)/6_final.odb \
	    FLOW_OUTPUT=$(BUILD_DIR)/$(1)/reports/hold_paths.txt $(LAYOUT_RUN) flow/common/hold_paths.tcl \
	    > $(BUILD_DIR)/$(1)/logs/hold_paths.log 2>&1 || { tail -n 20 $(BUILD_DIR)/$(1)/logs/hold_paths.log; exit 1; }
	@tail -n 1 $(BUILD_DIR)/$(1)/reports/hold_paths.txt

.PHONY: $(1)-grt $(1)-route $(1)-eco $(1)-final $(1)-gds $(1)-route-pictures
$(1)-grt:   $(BUILD_DIR)/$(1)/5_1_grt.odb
$(1)-route: $(BUILD_DIR)/$(1)/5_2_route.odb
$(1)-eco:   $(call final_input,$(1))
$(1)-final: $(BUILD_DIR)/$(1)/6_final.odb
$(1)-gds:   $(BUILD_DIR)/$(1)/6_final.gds
$(1)-route-pictures: $(BUILD_DIR)/$(1)/5_1_grt.png $(BUILD_DIR)/$(1)/6_final.png
endef

ROUTE_LEVELS ?= lookup_bank range_indexer
$(foreach level,$(ROUTE_LEVELS),$(eval $(call route_rules,$(level))))
