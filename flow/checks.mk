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
