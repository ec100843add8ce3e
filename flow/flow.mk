# =============================================================================
# flow.mk  Synthesis and layout stages of each hardened level
# =============================================================================

include tools/tools.mk

BUILD_DIR    ?= build
CORE_PERIOD_PS ?= 889
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON       ?= python3
DRAW_TOOL    ?= openroad

# A stage is redone when the content of its inputs, scripts or settings
# changes, whatever their dates: its stamp holds their hashes.
STAMP         = scripts/stamp.sh

LIB_DIR       = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR       = $(PLATFORM_DIR)/lef

# -----------------------------------------------------------------------------
# Kit
# -----------------------------------------------------------------------------
VT_FLAVOURS   = RVT LVT SLVT
vt_tag        = $(patsubst %VT,%,$(1))
cell_libs     = $(foreach vt,$(VT_FLAVOURS), \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
CELL_LIBS_SS  = $(strip $(call cell_libs,SS))
CELL_LIBS_TT  = $(strip $(call cell_libs,TT))
CELL_LIBS_FF  = $(strip $(call cell_libs,FF))
CELL_LEFS     = $(LEF_DIR)/asap7_tech_1x_201209.lef \
                $(foreach vt,$(VT_FLAVOURS),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
TAP_CELL      = TAPCELL_ASAP7_75t_R

# Small drives crowd the pins, DFFHQx4 has no scan twin, and latches and
# falling-edge flops have no place in the design. Synthesis also leaves the
# scan flops to the swap after the floorplan.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* ICGx*DC*
SYNTH_DONT_USE  = $(LAYOUT_DONT_USE) SDF*

# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------
rtl_packages = $(wildcard rtl/common/*_pkg.sv)

lookup_bank_RTL       ?= $(rtl_packages) \
                         $(filter-out $(rtl_packages),$(wildcard rtl/common/*.sv)) \
                         $(wildcard rtl/bank/*.sv)
lookup_bank_MACROS     = fakeram7_64x256 fakeram7_128x64 fakeram_256x64
lookup_bank_BLACKBOXES =
lookup_bank_SDC        = constraints/lookup_bank_func.sdc

# The top is synthesized with the bank as a black box, and its layout reads
# the bank's own abstract and timing views.
range_indexer_RTL       ?= $(rtl_packages) \
                           $(filter-out $(rtl_packages),$(wildcard rtl/common/*.sv)) \
                           $(wildcard rtl/top/*.sv) rtl/bank/lookup_bank.sv
range_indexer_MACROS     =
range_indexer_BLACKBOXES = lookup_bank
range_indexer_BLOCKS     = lookup_bank
range_indexer_SDC        = constraints/range_indexer_func.sdc

macro_libs = $(foreach macro,$($(1)_MACROS),$(LIB_DIR)/$(macro).lib)
macro_lefs = $(foreach macro,$($(1)_MACROS),$(LEF_DIR)/$(macro).lef) $(call block_lefs,$(1))
constraint_files = $(sort $(wildcard constraints/ocv.sdc constraints/core_period.sdc constraints/$(1)_*.sdc))

# Views of the hardened blocks that a level instantiates, by corner
VIEW_CORNERS = SS TT FF
block_lefs   = $(foreach block,$($(1)_BLOCKS),$(BUILD_DIR)/$(block)/views/$(block).lef)
block_libs   = $(foreach block,$($(1)_BLOCKS),$(BUILD_DIR)/$(block)/views/$(block)_$(2).lib)
block_views  = $(call block_lefs,$(1)) \
               $(foreach corner,$(VIEW_CORNERS),$(call block_libs,$(1),$(corner)))

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
synth_env = SYNTH_TOP=$(1) \
	SYNTH_NETLIST=$(BUILD_DIR)/$(1)/1_synth.v \
	SYNTH_REPORTS=$(BUILD_DIR)/$(1)/reports/synth \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_CELL_LIBS="$(CELL_LIBS_SS)" \
	SYNTH_MACRO_LIBS="$(call macro_libs,$(1))" \
	SYNTH_LEFS="$(CELL_LEFS) $(call macro_lefs,$(1))" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_RTL="$(strip $($(1)_RTL))" \
	SYNTH_BLACKBOXES="$(strip $($(1)_BLACKBOXES))" \
	SYNTH_CORE_PERIOD=$(CORE_PERIOD_PS) \
	SYNTH_SDC=$($(1)_SDC)

# Synthesis reads the abstracts of the hardened blocks, which only size
# their black boxes, so a new abstract does not redo it.
define synth_rules
$(BUILD_DIR)/$(1)/1_synth.stamp: FORCE
	@STAMP_SETTINGS='$$(strip $$(call synth_env,$(1)))' $(STAMP) $$@ \
	    $$($(1)_RTL) $$(call constraint_files,$(1)) tools/synth.tcl

$(BUILD_DIR)/$(1)/1_synth.v: $(BUILD_DIR)/$(1)/1_synth.stamp | $(call block_lefs,$(1))
	@mkdir -p $(BUILD_DIR)/$(1)/logs $(BUILD_DIR)/$(1)/reports/synth
	@echo "synthesis  $(1)"
	@$$(call synth_env,$(1)) $(SYNTH_RUN) > $(BUILD_DIR)/$(1)/logs/1_synth.log 2>&1 \
	    || { tail -n 30 $(BUILD_DIR)/$(1)/logs/1_synth.log; exit 1; }
	@$(PYTHON) scripts/vt_share.py $$@ --json $(BUILD_DIR)/$(1)/reports/synth/vt_share.json \
	    > $(BUILD_DIR)/$(1)/reports/synth/vt_share.txt || true
	@cat $(BUILD_DIR)/$(1)/reports/synth/vt_share.txt
endef

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------
layout_env = FLOW_BLOCK=$(1) \
	FLOW_PLATFORM=$(PLATFORM_DIR) \
	FLOW_REPORTS=$(BUILD_DIR)/$(1)/reports \
	FLOW_THREADS=$(TOOL_THREADS) \
	FLOW_HOOKS=$(LAYOUT_HOOKS) \
	FLOW_LEFS="$(CELL_LEFS) $(call macro_lefs,$(1))" \
	FLOW_LIBS_SS="$(CELL_LIBS_SS)" \
	FLOW_LIBS_FF="$(CELL_LIBS_FF)" \
	FLOW_MACRO_LIBS="$(call macro_libs,$(1))" \
	FLOW_BLOCK_LIBS_SS="$(call block_libs,$(1),SS)" \
	FLOW_BLOCK_LIBS_FF="$(call block_libs,$(1),FF)" \
	FLOW_DONT_USE="$(LAYOUT_DONT_USE)" \
	FLOW_TAP_CELL=$(TAP_CELL) \
	FLOW_CORE_PERIOD=$(CORE_PERIOD_PS) \
	FLOW_SDC=$($(1)_SDC)

layout_scripts = flow/common/setup.tcl flow/common/checks.tcl flow/common/report.tcl flow/common/$(2).tcl \
	$(wildcard flow/$(1)/setup.tcl flow/$(1)/$(2).tcl \
	  $(if $(filter pdn,$(2)),flow/$(1)/pins.tcl) $(if $(filter place%,$(2)),flow/$(1)/place.tcl) \
	  $(if $(filter cts,$(2)),flow/$(1)/clock.tcl flow/common/clock_balance.tcl) \
	  $(if $(filter cts global_route,$(2)),$(wildcard flow/$(1)/balance.tcl)) \
	  $(if $(and $(filter global_route,$(2)),$(wildcard flow/$(1)/balance.tcl)),flow/common/clock_balance.tcl))

# $(1) level, $(2) stage, $(3) script in flow/common, $(4) input
define layout_stage
$(BUILD_DIR)/$(1)/$(2).stamp: FORCE | $(4) $(call block_views,$(1))
	@STAMP_SETTINGS='$$(strip $$(call layout_env,$(1)))' $(STAMP) $$@ \
	    $(4) $$(call layout_scripts,$(1),$(3)) $$(call constraint_files,$(1)) $(LAYOUT_HOOKS) \
	    $(call block_views,$(1))

$(BUILD_DIR)/$(1)/$(2).odb: $(BUILD_DIR)/$(1)/$(2).stamp | $(4) $(call block_views,$(1))
	@mkdir -p $(BUILD_DIR)/$(1)/logs
	@echo "layout     $(1) $(2)"
	@$$(call layout_env,$(1)) FLOW_INPUT=$(4) FLOW_OUTPUT=$$@ \
	    $(LAYOUT_RUN) flow/common/$(3).tcl > $(BUILD_DIR)/$(1)/logs/$(2).log 2>&1 \
	    || { tail -n 30 $(BUILD_DIR)/$(1)/logs/$(2).log; exit 1; }
endef

define layout_rules
$(call synth_rules,$(1))
$(call layout_stage,$(1),2_1_floorplan,floorplan,$(BUILD_DIR)/$(1)/1_synth.v)
$(call layout_stage,$(1),2_2_pdn,pdn,$(BUILD_DIR)/$(1)/2_1_floorplan.odb)
$(call layout_stage,$(1),2_3_scan,scan_swap,$(BUILD_DIR)/$(1)/2_2_pdn.odb)
$(call layout_stage,$(1),3_1_seed,place_seed,$(BUILD_DIR)/$(1)/2_3_scan.odb)
$(call layout_stage,$(1),3_2_chains,scan_stitch,$(BUILD_DIR)/$(1)/3_1_seed.odb)
$(call layout_stage,$(1),3_3_place,place,$(BUILD_DIR)/$(1)/3_2_chains.odb)
$(call layout_stage,$(1),3_4_legal,legalize,$(BUILD_DIR)/$(1)/3_3_place.odb)
$(call layout_stage,$(1),4_1_cts,cts,$(BUILD_DIR)/$(1)/3_4_legal.odb)

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-legal $(1)-cts $(1)-pictures $(1)-vt $(1)-clean
$(1)-synth:     $(BUILD_DIR)/$(1)/1_synth.v
$(1)-floorplan: $(BUILD_DIR)/$(1)/2_3_scan.odb
$(1)-place:     $(BUILD_DIR)/$(1)/3_3_place.odb
$(1)-legal:     $(BUILD_DIR)/$(1)/3_4_legal.odb
$(1)-cts:       $(BUILD_DIR)/$(1)/4_1_cts.odb
$(1)-pictures:  $(BUILD_DIR)/$(1)/2_2_pdn.png $(BUILD_DIR)/$(1)/3_4_legal.png \
                $(if $($(1)_DETAIL_AREA),$(BUILD_DIR)/$(1)/3_4_legal_detail.png)
$(1)-vt: $(BUILD_DIR)/$(1)/3_4_legal.odb
	$(PYTHON) scripts/vt_share.py $(BUILD_DIR)/$(1)/3_4_legal.def
$(1)-clean:
	rm -rf $(BUILD_DIR)/$(1)

# A script of one's own on a stage's database, for trials and reports:
#   make $(1)-run STAGE=3_3_place SCRIPT=trial.tcl
.PHONY: $(1)-run
$(1)-run:
	$$(call layout_env,$(1)) FLOW_INPUT=$(BUILD_DIR)/$(1)/$$(STAGE).odb \
	    FLOW_OUTPUT=$(BUILD_DIR)/$(1)/trial.odb $(LAYOUT_RUN) $$(SCRIPT)
endef

# -----------------------------------------------------------------------------
# Block views
# -----------------------------------------------------------------------------
# A hardened block's abstract and its Liberty at each corner come from its
# final database, each in a session of its own. The constraints lose their
# driving cells first, because the clock port's driving cell would otherwise
# count into every arc of the model. CI takes them from the clock tree stage
# (VIEW_STAGE=4_1_cts), whose clock latency is some tens of ps off the
# routed block's, so only views of the final stage serve the top's layout.
VIEW_STAGE ?= 6_final

view_env = $(call layout_env,$(1)) \
	FLOW_LIBS_TT="$(CELL_LIBS_TT)" \
	FLOW_SDC=$(BUILD_DIR)/$(1)/views/$(1)_views.sdc

define view_rules
$(BUILD_DIR)/$(1)/views/$(1)_views.sdc: $($(1)_SDC)
	@mkdir -p $$(@D)
	@sed '/^[[:space:]]*set_driving_cell/d' $$< > $$@

$(BUILD_DIR)/$(1)/views/views.stamp: FORCE | $(BUILD_DIR)/$(1)/$(VIEW_STAGE).odb $(BUILD_DIR)/$(1)/views/$(1)_views.sdc
	@STAMP_SETTINGS='$$(strip $$(call view_env,$(1)))' $(STAMP) $$@ \
	    $(BUILD_DIR)/$(1)/$(VIEW_STAGE).odb $(BUILD_DIR)/$(1)/views/$(1)_views.sdc \
	    flow/common/setup.tcl flow/common/checks.tcl flow/common/views.tcl \
	    $(wildcard flow/$(1)/setup.tcl) $$(call constraint_files,$(1)) $(LAYOUT_HOOKS)

$(BUILD_DIR)/$(1)/views/$(1).lef: $(BUILD_DIR)/$(1)/views/views.stamp
	@echo "view       $(1) abstract"
	@$$(call view_env,$(1)) FLOW_CORNERS=ss FLOW_INPUT=$(BUILD_DIR)/$(1)/$(VIEW_STAGE).odb FLOW_OUTPUT=$$@ \
	    $(LAYOUT_RUN) flow/common/views.tcl > $(BUILD_DIR)/$(1)/logs/views_lef.log 2>&1 \
	    || { tail -n 30 $(BUILD_DIR)/$(1)/logs/views_lef.log; exit 1; }

$(BUILD_DIR)/$(1)/views/$(1)_%.lib: $(BUILD_DIR)/$(1)/views/views.stamp
	@echo "view       $(1) $$*"
	@$$(call view_env,$(1)) FLOW_CORNERS=$$(call lowercase,$$*) \
	    FLOW_INPUT=$(BUILD_DIR)/$(1)/$(VIEW_STAGE).odb FLOW_OUTPUT=$$@ \
	    $(LAYOUT_RUN) flow/common/views.tcl > $(BUILD_DIR)/$(1)/logs/views_$$*.log 2>&1 \
	    || { tail -n 30 $(BUILD_DIR)/$(1)/logs/views_$$*.log; exit 1; }

.PHONY: $(1)-views
$(1)-views: $(BUILD_DIR)/$(1)/views/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/$(1)/views/$(1)_$(corner).lib)
endef

lowercase = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------
# The layout tool draws nothing, so OpenROAD draws the DEF of a stage. A
# level whose cells are too small to see on the whole die also gets a
# close-up of its $(level)_DETAIL_AREA, x1 y1 x2 y2 in um.
range_indexer_DETAIL_AREA = 129 115 429 165

picture_level = $(firstword $(subst /, ,$(1)))

$(BUILD_DIR)/%.png: $(BUILD_DIR)/%.odb
	@echo "picture    $*"
	@FLOW_LEFS="$(CELL_LEFS) $(call macro_lefs,$(call picture_level,$*))" \
	FLOW_DEF=$(BUILD_DIR)/$*.def FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    $(DRAW_TOOL) -no_init -threads $(TOOL_THREADS) -exit flow/common/picture.tcl > $(BUILD_DIR)/$*.png.log 2>&1 \
	    || { tail -n 20 $(BUILD_DIR)/$*.png.log; exit 1; }

$(BUILD_DIR)/%_detail.png: $(BUILD_DIR)/%.odb
	@echo "picture    $* detail"
	@FLOW_LEFS="$(CELL_LEFS) $(call macro_lefs,$(call picture_level,$*))" \
	FLOW_DEF=$(BUILD_DIR)/$*.def FLOW_IMAGE=$@ FLOW_IMAGE_AREA="$($(call picture_level,$*)_DETAIL_AREA)" \
	QT_QPA_PLATFORM=offscreen \
	    $(DRAW_TOOL) -no_init -threads $(TOOL_THREADS) -exit flow/common/picture.tcl > $(BUILD_DIR)/$*_detail.png.log 2>&1 \
	    || { tail -n 20 $(BUILD_DIR)/$*_detail.png.log; exit 1; }

# -----------------------------------------------------------------------------
# Tool versions
# -----------------------------------------------------------------------------
.PHONY: tool-versions
tool-versions:
	@for command in $(TOOL_VERSION_COMMANDS); do $$command 2>&1 | head -n 1; done

FLOW_LEVELS ?= lookup_bank range_indexer
HARD_BLOCKS ?= lookup_bank
$(foreach level,$(FLOW_LEVELS),$(eval $(call layout_rules,$(level))))
$(foreach block,$(HARD_BLOCKS),$(eval $(call view_rules,$(block))))

.PRECIOUS: $(BUILD_DIR)/%.stamp $(BUILD_DIR)/%.odb $(BUILD_DIR)/%.v
.PHONY: FORCE
FORCE:
