# =============================================================================
# top.mk  Top level of the ECO revision
# =============================================================================

# The ECO changes nothing at the top but the banks. The revision's top is the
# base top's routed layout with the ECO bank's views: its DEF, netlist and
# parasitics are the base top's, and its GDS merges the ECO bank's GDS.
ECO_TOP_DIR  = $(BUILD_DIR)/range_indexer_eco
ECO_TOP_BASE = $(BUILD_DIR)/range_indexer

.PHONY: range_indexer_eco-gds

$(ECO_TOP_DIR)/6_final.stamp: FORCE | $(ECO_TOP_BASE)/6_final.odb
	@$(STAMP) $@ $(ECO_TOP_BASE)/6_final.def $(ECO_TOP_BASE)/6_final.v $(ECO_TOP_BASE)/6_final.spef

$(ECO_TOP_DIR)/6_final.def: $(ECO_TOP_DIR)/6_final.stamp
	@mkdir -p $(ECO_TOP_DIR)/logs
	@cp $(ECO_TOP_BASE)/6_final.def $(ECO_TOP_BASE)/6_final.v $(ECO_TOP_BASE)/6_final.spef \
	    $(ECO_TOP_BASE)/6_final.odb $(ECO_TOP_DIR)/

$(ECO_TOP_DIR)/6_final.gds.stamp: FORCE | $(ECO_TOP_DIR)/6_final.def $(ECO_DIR)/6_final.gds
	@STAMP_SETTINGS='$(STREAM_EMPTY)' $(STAMP) $@ $(ECO_TOP_DIR)/6_final.def flow/common/stream.py \
	    $(STREAM_TECH) $(CELL_LEFS) $(call macro_lefs,range_indexer) $(CELL_GDS) $(ECO_DIR)/6_final.gds

$(ECO_TOP_DIR)/6_final.gds: $(ECO_TOP_DIR)/6_final.gds.stamp
	@echo "stream     range_indexer_eco 6_final"
	@$(STREAM_PYTHON) flow/common/stream.py --def $(ECO_TOP_DIR)/6_final.def --top range_indexer \
	    --tech $(STREAM_TECH) --lef $(CELL_LEFS) $(call macro_lefs,range_indexer) \
	    --gds $(CELL_GDS) $(ECO_DIR)/6_final.gds \
	    --allow-empty '$(STREAM_EMPTY)' --blocks lookup_bank --output $@ \
	    > $(ECO_TOP_DIR)/logs/6_final_gds.log 2>&1 \
	    || { tail -n 30 $(ECO_TOP_DIR)/logs/6_final_gds.log; exit 1; }

range_indexer_eco-gds: $(ECO_TOP_DIR)/6_final.gds lookup_bank_eco-views

# -----------------------------------------------------------------------------
# Unchanged top
# -----------------------------------------------------------------------------
# The sign-off command compares a frozen layout only with a start that
# differs from it, and refuses the base top's final DEF, which the ECO top
# copies. Its [frozen] table therefore compares the netlists, and the layout
# itself is compared here byte for byte: DEF, netlist and parasitics.
# eco-top-unchanged-bad must fail, on a copy with one cell moved.
eco_top_compare = for file in 6_final.def 6_final.v 6_final.spef; do \
	    cmp -s $(1)/$$file $(ECO_TOP_BASE)/$$file \
	        || { echo "ECO TOP FAIL: $(1)/$$file differs from $(ECO_TOP_BASE)/$$file"; exit 1; }; \
	done; echo "ECO TOP UNCHANGED PASS: DEF, netlist and parasitics equal the base top's"

.PHONY: eco-top-unchanged eco-top-unchanged-bad
eco-top-unchanged: range_indexer_eco-gds
	@$(call eco_top_compare,$(ECO_TOP_DIR))

eco-top-unchanged-bad: range_indexer_eco-gds
	@mkdir -p $(ECO_TOP_DIR)/bad
	@cp $(ECO_TOP_DIR)/6_final.v $(ECO_TOP_DIR)/6_final.spef $(ECO_TOP_DIR)/bad/
	@awk '!done && /^    - .* PLACED \( [0-9]+ [0-9]+ \)/ { sub(/PLACED \( [0-9]+/, "PLACED ( 0"); done = 1 } { print }' \
	    $(ECO_TOP_DIR)/6_final.def > $(ECO_TOP_DIR)/bad/6_final.def
	@$(call eco_top_compare,$(ECO_TOP_DIR)/bad)

# -----------------------------------------------------------------------------
# Measurements of the revision
# -----------------------------------------------------------------------------
# The base rules run again on the revision's layouts, in folders of their
# own: the scan flush of both levels, flat timing with the ECO bank in every
# place, and the bank's four-state reset check on the patched RTL.
.PHONY: eco-scan-flush eco-flat-timing eco-xcheck eco-measures
eco-scan-flush: lookup_bank_eco-gds range_indexer_eco-gds
	$(MAKE) --no-print-directory DFT_BUILD=$(BUILD_DIR)/dft_eco \
	    lookup_bank_DFT_DIR=$(ECO_DIR) range_indexer_DFT_DIR=$(ECO_TOP_DIR) \
	    lookup_bank-scan-flush range_indexer-scan-flush

eco-flat-timing: lookup_bank_eco-gds range_indexer_eco-gds
	$(MAKE) --no-print-directory FLAT_DIR=$(BUILD_DIR)/flat_eco \
	    FLAT_BANK_NETLIST=$(ECO_DIR)/6_final.v FLAT_BANK_SPEF=$(ECO_DIR)/6_final.spef flat-timing

eco-xcheck:
	$(MAKE) --no-print-directory eco-tb ECO_TB_RUNS=xcheck

eco-measures: eco-changes lookup_bank_eco-equiv eco-top-unchanged eco-scan-flush eco-flat-timing eco-xcheck
