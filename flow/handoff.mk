# =============================================================================
# handoff.mk  Views of each level for chip integration
# =============================================================================

# Included after flow/flow.mk and flow/route.mk, whose kit lists, stamps,
# layout command and final stages it uses. Every output goes to
# $(HANDOFF_DIR)/LEVEL.

HANDOFF_DIR     ?= $(BUILD_DIR)/handoff
HANDOFF_LEVELS  ?= lookup_bank range_indexer
HANDOFF_CORNERS  = ss tt ff
HANDOFF_MODES    = func shift
HANDOFF_THREADS ?= 4
HANDOFF_CHECK    = scripts/check_handoff.py

# The constraints source the sign-off command's port budget helper, whose
# answer follows the layout's clock tree.
HANDOFF_SDC_HELPER = /opt/signoff/sdc.tcl

# The kit has one set of extraction rules, so the finish stage writes one
# SPEF, which serves every timing corner.
HANDOFF_RC_NOTE  = one RC corner, the kit's only extraction rules, for SS, TT and FF

# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------
# A level's design (module, macro and Liberty cell) defaults to the level's
# name, its final layout to $(BUILD_DIR)/LEVEL and its hardened blocks to
# those of its design. The ECO revision keeps the base names inside its
# views, so that it can replace the base revision in the chip, and its top
# reads the ECO bank's views.
lookup_bank_eco_HANDOFF_DESIGN   = lookup_bank
range_indexer_eco_HANDOFF_DESIGN = range_indexer
range_indexer_eco_HANDOFF_BLOCKS = lookup_bank_eco

handoff_design = $(or $($(1)_HANDOFF_DESIGN),$(1))
handoff_layout = $(or $($(1)_HANDOFF_LAYOUT),$(BUILD_DIR)/$(1))
handoff_blocks = $(or $($(1)_HANDOFF_BLOCKS),$($(call handoff_design,$(1))_BLOCKS))

# The flow already writes the abstract and Liberty of the blocks that the top
# instantiates, and the top reads exactly those. Every other level gets them
# here, from its final layout.
HANDOFF_FLOW_VIEWS ?= $(filter $(HARD_BLOCKS),$(HANDOFF_ALL))

HANDOFF_ALL = $(sort $(HANDOFF_LEVELS) $(foreach level,$(HANDOFF_LEVELS),$(call handoff_blocks,$(level))))

uppercase = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/$(1), .gds .lef .v .spef \
	$(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_MODES:%=_%.sdc))

handoff_check = $(PYTHON) $(HANDOFF_CHECK) $(2) --level $(1) --design $(call handoff_design,$(1)) \
	--corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES)

# -----------------------------------------------------------------------------
# Sessions on a final layout
# -----------------------------------------------------------------------------
# A level's blocks are read from their own hand-off views, so that the
# Liberty of a top counts on the block Liberty that is handed off beside it.
handoff_block_lefs = $(foreach block,$(call handoff_blocks,$(1)),$(HANDOFF_DIR)/$(block)/$(block).lef)
handoff_block_libs = $(foreach block,$(call handoff_blocks,$(1)),$(HANDOFF_DIR)/$(block)/$(block)_$(2).lib)
handoff_block_views = $(call handoff_block_lefs,$(1)) \
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_block_libs,$(1),$(corner)))

# $(1) level, $(2) corners
handoff_env = FLOW_BLOCK=$(call handoff_design,$(1)) \
	FLOW_PLATFORM=$(PLATFORM_DIR) \
	FLOW_REPORTS=$(HANDOFF_DIR)/$(1)/logs \
	FLOW_THREADS=$(HANDOFF_THREADS) \
	FLOW_HOOKS=$(LAYOUT_HOOKS) \
	FLOW_CORNERS="$(2)" \
	FLOW_LEFS="$(CELL_LEFS) $(foreach macro,$($(call handoff_design,$(1))_MACROS),$(LEF_DIR)/$(macro).lef) \
	    $(call handoff_block_lefs,$(1))" \
	FLOW_LIBS_SS="$(CELL_LIBS_SS)" \
	FLOW_LIBS_TT="$(CELL_LIBS_TT)" \
	FLOW_LIBS_FF="$(CELL_LIBS_FF)" \
	FLOW_MACRO_LIBS="$(call macro_libs,$(call handoff_design,$(1)))" \
	FLOW_BLOCK_LIBS_SS="$(call handoff_block_libs,$(1),ss)" \
	FLOW_BLOCK_LIBS_TT="$(call handoff_block_libs,$(1),tt)" \
	FLOW_BLOCK_LIBS_FF="$(call handoff_block_libs,$(1),ff)" \
	FLOW_DONT_USE="$(LAYOUT_DONT_USE)" \
	FLOW_TAP_CELL=$(TAP_CELL) \
	FLOW_CORE_PERIOD=$(CORE_PERIOD_PS) \
	FLOW_INPUT=$(call handoff_layout,$(1))/6_final.odb

handoff_session_inputs = $(call handoff_layout,$(1))/6_final.odb $(call handoff_layout,$(1))/6_final.spef \
	flow/common/setup.tcl flow/common/checks.tcl $(wildcard flow/$(call handoff_design,$(1))/setup.tcl) \
	$(call constraint_files,$(call handoff_design,$(1))) $(HANDOFF_SDC_HELPER) $(LAYOUT_HOOKS) \
	$(call handoff_block_views,$(1))

# $(1) level, $(2) log name
handoff_session_failed = { rm -f $$@; tail -n 30 $(HANDOFF_DIR)/$(1)/logs/$(2).log; exit 1; }

# -----------------------------------------------------------------------------
# Copies
# -----------------------------------------------------------------------------
# $(1) target, $(2) source, $(3) stage that writes the source
define handoff_copy
$(dir $(1))stamps/$(notdir $(1)).stamp: FORCE | $(3)
	@$(STAMP) $$@ $(2)

$(1): $(dir $(1))stamps/$(notdir $(1)).stamp
	@echo "handoff    $(notdir $(1))"
	@cp $(2) $$@.tmp && mv -f $$@.tmp $$@
endef

# -----------------------------------------------------------------------------
# Rules of a level
# -----------------------------------------------------------------------------
# $(1) level, $(2) its folder, $(3) its final layout, $(4) its design
define handoff_rules
$(call handoff_copy,$(2)/$(1).gds,$(3)/6_final.gds,$(3)/6_final.gds)
$(call handoff_copy,$(2)/$(1).spef,$(3)/6_final.spef,$(3)/6_final.odb)

# Netlist
# The layout's netlist has no supply pins. Fill and taps, which connect
# nothing in it, are left out.
$(2)/stamps/netlist.stamp: FORCE | $(3)/6_final.odb
	@$(STAMP) $$@ $(3)/6_final.v scripts/drop_ports.py

$(2)/$(1).v: $(2)/stamps/netlist.stamp
	@echo "handoff    $(1).v"
	@$(PYTHON) scripts/drop_ports.py $(3)/6_final.v $$@.tmp --top $(4) && mv -f $$@.tmp $$@

# Constraints by mode, read on the final layout and written out whole, so
# that they need neither the project's helper nor its other files.
$(2)/stamps/sdc.stamp: FORCE | $(3)/6_final.odb $(call handoff_block_views,$(1))
	@STAMP_SETTINGS='$$(strip $$(call handoff_env,$(1),$(HANDOFF_CORNERS)))' $(STAMP) $$@ \
	    $(call handoff_session_inputs,$(1)) flow/common/sdc_view.tcl

$(2)/$(1)_%.sdc: $(2)/stamps/sdc.stamp
	@mkdir -p $(2)/logs
	@echo "handoff    $(1) $$* constraints"
	@$$(call handoff_env,$(1),$(HANDOFF_CORNERS)) FLOW_SDC=/dev/null FLOW_MODE_SDC=constraints/$(4)_$$*.sdc \
	    FLOW_OUTPUT=$$@ $$(LAYOUT_RUN) flow/common/sdc_view.tcl > $(2)/logs/sdc_$$*.log 2>&1 \
	    || $(call handoff_session_failed,$(1),sdc_$$*)

$(2)/stamps/sdc.stamp $(HANDOFF_MODES:%=$(2)/$(1)_%.sdc): private TOOL_THREADS = $(HANDOFF_THREADS)

$(2)/MANIFEST.txt: FORCE | $(call handoff_views,$(1))
	@commit=$$$$(git rev-parse HEAD) || exit 1; \
	    git diff --quiet HEAD -- || commit=$$$$commit-dirty; \
	    { echo "# Hand-off views of $(1) (design $(4))"; \
	      echo "# commit $$$$commit"; \
	      echo "# layout $(3)/6_final"; \
	      echo "# spef   $(HANDOFF_RC_NOTE)"; \
	      (cd $(2) && sha256sum $(notdir $(call handoff_views,$(1)))); } > $$@.new || exit 1; \
	    if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "handoff    $(1) manifest"; fi
endef

# Abstract and Liberty written here, each in a session of its own, with the
# functional constraints less their driving cells as the flow's block views
# have them.
# $(1) level, $(2) its folder, $(3) its final layout, $(4) its design
define handoff_own_views
$(2)/views/$(4)_views.sdc: $($(4)_SDC)
	@mkdir -p $$(@D)
	@sed '/^[[:space:]]*set_driving_cell/d' $$< > $$@

$(2)/stamps/views.stamp: FORCE | $(3)/6_final.odb $(2)/views/$(4)_views.sdc $(call handoff_block_views,$(1))
	@STAMP_SETTINGS='$$(strip $$(call handoff_env,$(1),))' $(STAMP) $$@ \
	    $(call handoff_session_inputs,$(1)) $(2)/views/$(4)_views.sdc flow/common/views.tcl

$(2)/$(1).lef: $(2)/stamps/views.stamp
	@mkdir -p $(2)/logs
	@echo "handoff    $(1) abstract"
	@$$(call handoff_env,$(1),ss) FLOW_SDC=$(2)/views/$(4)_views.sdc FLOW_OUTPUT=$$@ \
	    $$(LAYOUT_RUN) flow/common/views.tcl > $(2)/logs/views_lef.log 2>&1 \
	    || $(call handoff_session_failed,$(1),views_lef)

$(2)/$(1)_%.lib: $(2)/stamps/views.stamp
	@mkdir -p $(2)/logs
	@echo "handoff    $(1) $$* timing view"
	@$$(call handoff_env,$(1),$$*) FLOW_SDC=$(2)/views/$(4)_views.sdc FLOW_OUTPUT=$$@ \
	    $$(LAYOUT_RUN) flow/common/views.tcl > $(2)/logs/views_$$*.log 2>&1 \
	    || $(call handoff_session_failed,$(1),views_$$*)

$(2)/stamps/views.stamp $(2)/$(1).lef $(addprefix $(2)/$(1)_,$(HANDOFF_CORNERS:%=%.lib)): \
	private TOOL_THREADS = $(HANDOFF_THREADS)
endef

# $(1) level
level_rules     = $(call handoff_rules,$(1),$(HANDOFF_DIR)/$(1),$(call handoff_layout,$(1)),$(call handoff_design,$(1)))
level_own_views = $(call handoff_own_views,$(1),$(HANDOFF_DIR)/$(1),$(call handoff_layout,$(1)),$(call handoff_design,$(1)))

# The flow's block views, by file name ending
flow_view       = $(BUILD_DIR)/$(1)/views/$(1)$(2)
level_flow_lef  = $(call handoff_copy,$(HANDOFF_DIR)/$(1)/$(1).lef,$(call flow_view,$(1),.lef),$(call flow_view,$(1),.lef))
level_flow_lib  = $(call handoff_copy,$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib,$(call flow_view,$(1),_$(call uppercase,$(2)).lib), \
	$(call flow_view,$(1),_$(call uppercase,$(2)).lib))

$(foreach level,$(HANDOFF_ALL),$(eval $(call level_rules,$(level))))
$(foreach level,$(filter-out $(HANDOFF_FLOW_VIEWS),$(HANDOFF_ALL)),$(eval $(call level_own_views,$(level))))
$(foreach level,$(filter $(HANDOFF_FLOW_VIEWS),$(HANDOFF_ALL)),$(eval $(call level_flow_lef,$(level))) \
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call level_flow_lib,$(level),$(corner)))))

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
.PHONY: handoff handoff-check handoff-check-bad
handoff_check_all = status=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_check,$(level),$(HANDOFF_DIR)/$(level)) || status=1;) \
	exit $$status

handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/MANIFEST.txt)
	@$(handoff_check_all)

# The folders as they stand, whatever made them
handoff-check:
	@$(handoff_check_all)

# A hand-made folder with a Liberty of another cell, a LEF without the
# macro, an empty GDS, a missing shift SDC and a stale manifest hash. The
# check must fail on it, so this target fails.
HANDOFF_BAD = tests/cases/handoff_bad/lookup_bank

handoff-check-bad:
	@$(call handoff_check,lookup_bank,$(HANDOFF_BAD))
