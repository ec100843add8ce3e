# =============================================================================
# checks.mk  Equivalence and floorplan checks of the placed bank
# =============================================================================

include tools/equiv.mk

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------
# The last netlist of the CI flow, with its scan chains stitched, is proved
# with scan held off.
lookup_bank_EQUIV_STAGE    = 3_3_place
lookup_bank_EQUIV_NETLIST ?= $(BUILD_DIR)/lookup_bank/$(lookup_bank_EQUIV_STAGE).v
lookup_bank_CLOCKS         = core_clk
lookup_bank_HELD           = scan_enable=0
lookup_bank_SCAN_OUTPUTS   = scan_out

$(eval $(call equiv_rules,lookup_bank))

# -----------------------------------------------------------------------------
# Floorplan and scan
# -----------------------------------------------------------------------------
lookup_bank_FLOORPLAN_DEF ?= $(BUILD_DIR)/lookup_bank/3_3_place.def

.PHONY: lookup_bank-check-floorplan
lookup_bank-check-floorplan: $(BUILD_DIR)/lookup_bank/3_3_place.odb
	@echo "floorplan  lookup_bank $(lookup_bank_FLOORPLAN_DEF)"
	@$(PYTHON) scripts/check_floorplan.py --def $(lookup_bank_FLOORPLAN_DEF) \
	    --settings flow/lookup_bank --lef $(CELL_LEFS) $(call macro_lefs,lookup_bank) \
	    --report $(BUILD_DIR)/checks/lookup_bank/floorplan.txt

# -----------------------------------------------------------------------------
# Figures of the final layouts
# -----------------------------------------------------------------------------
# Outline, utilization and channels against their targets, and the share of
# each threshold flavour, from each level's final DEF.
lookup_bank_FIGURES_KIND   = bank
range_indexer_FIGURES_KIND = top

define figure_rules
.PHONY: $(1)-figures
$(1)-figures: $(BUILD_DIR)/$(1)/6_final.odb
	@mkdir -p $(BUILD_DIR)/checks/$(1)
	@echo "figures    $(1)"
	@$(PYTHON) scripts/vt_share.py $(BUILD_DIR)/$(1)/6_final.def \
	    --json $(BUILD_DIR)/checks/$(1)/vt_share.json > $(BUILD_DIR)/checks/$(1)/vt_share.txt; \
	    status=$$$$?; cat $(BUILD_DIR)/checks/$(1)/vt_share.txt; exit $$$$status
	@$(PYTHON) scripts/layout_figures.py --def $(BUILD_DIR)/$(1)/6_final.def --kind $($(1)_FIGURES_KIND) \
	    --lef $(CELL_LEFS) $(call macro_lefs,$(1)) --json $(BUILD_DIR)/checks/$(1)/layout.json \
	    > $(BUILD_DIR)/checks/$(1)/layout.txt; status=$$$$?; cat $(BUILD_DIR)/checks/$(1)/layout.txt; exit $$$$status
endef

$(foreach level,lookup_bank range_indexer,$(eval $(call figure_rules,$(level))))
