# =============================================================================
# dft.mk  Scan flush simulation and clock tree report of each level
# =============================================================================

# Included after flow/flow.mk, whose kit lists, stamps and layout runner it
# uses. Outputs go to build/dft/LEVEL.

DFT_BUILD    ?= $(BUILD_DIR)/dft
DFT_THREADS  ?= 4
DFT_SEED     ?= 1
DFT_TIMEOUT  ?= 1800
DFT_LEVELS   ?= lookup_bank range_indexer
VERILATOR    ?= verilator

DFT_PHYSICAL_CELLS = FILLER* DECAP* TAPCELL*
DFT_SRAMS          = $(sort $(foreach level,$(FLOW_LEVELS),$($(level)_MACROS)))
DFT_SRAM_MODELS    = $(foreach macro,$(DFT_SRAMS),rtl/macros/$(macro).v)
DFT_SCAN_SCRIPTS   = dft/cell_models.py dft/scan_chains.py dft/scan_flush_tb.sv
DFT_CORNERS        = SS TT FF

# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------
# Shift holds scan_enable and scan_mode high and the resets released. Every
# other input toggles at random, which the chains must ignore.
lookup_bank_SCAN_STAGE     ?= 6_final
lookup_bank_SCAN_CHAINS     = 4
lookup_bank_SCAN_CLOCKS     = core_clk
lookup_bank_SCAN_HELD       = scan_enable=1 core_rst_n=1
lookup_bank_SCAN_BROKEN     = 1
lookup_bank_CLOCK_STAGES   ?= 4_1_cts 6_final

# The top's chains 0 to 31 run through the banks, so the banks' netlists are
# simulated with it. Chain 32 is its own first core chain.
range_indexer_SCAN_STAGE   ?= 6_final
range_indexer_SCAN_CHAINS   = 35
range_indexer_SCAN_CLOCKS   = core_clk mgmt_clk
range_indexer_SCAN_HELD     = scan_enable=1 scan_mode=1 core_rst_n=1 mgmt_rst_n=1
range_indexer_SCAN_BROKEN   = 32
range_indexer_CLOCK_STAGES ?= 4_1_cts 6_final

# A routed stage is timed on the SPEF that the flow extracted beside its DEF,
# and any other on the placement estimate. ASAP7 has one set of RC rules, so
# one SPEF serves every corner.
clock_spef = $(wildcard $(BUILD_DIR)/$(1)/$(2).spef)

# -----------------------------------------------------------------------------
# Netlist of a layout
# -----------------------------------------------------------------------------
# A level's layout is read from its own build folder, unless <level>_DFT_DIR
# names another, as for the ECO revision.
dft_dir             = $(or $($(1)_DFT_DIR),$(BUILD_DIR)/$(1))
scan_def            = $(call dft_dir,$(1))/$($(1)_SCAN_STAGE).def
scan_block_netlists = $(foreach block,$($(1)_BLOCKS),$(DFT_BUILD)/$(block)/netlist.v)
scan_settings       = chains=$($(1)_SCAN_CHAINS) clocks=$($(1)_SCAN_CLOCKS) held=$($(1)_SCAN_HELD) \
                      seed=$(DFT_SEED) srams=$(DFT_SRAMS)

# -----------------------------------------------------------------------------
# Flush run
# -----------------------------------------------------------------------------
# $(1) level, $(2) netlist, $(3) folder. Cell models, chain trace and harness,
# then the simulator's build and run, whose log must end in SCAN FLUSH PASS.
define scan_flush
mkdir -p $(3); \
$(PYTHON) dft/cell_models.py --liberty $(CELL_LIBS_TT) --netlist $(2) $(call scan_block_netlists,$(1)) \
    --skip $(DFT_SRAMS) --output $(3)/cells.v > $(3)/cells.log 2>&1 \
    || { cat $(3)/cells.log; exit 1; }; \
$(PYTHON) dft/scan_chains.py --netlist $(2) $(call scan_block_netlists,$(1)) --top $(1) \
    --liberty $(CELL_LIBS_TT) --black-boxes $(DFT_SRAMS) --chains $($(1)_SCAN_CHAINS) \
    --clocks $($(1)_SCAN_CLOCKS) --held $($(1)_SCAN_HELD) --report $(3)/chains.txt \
    --expect $(3)/expect.args --harness $(3)/harness.sv > $(3)/chains.log 2>&1 \
    || { cat $(3)/chains.log; exit 1; }; \
$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --x-initial unique --x-assign unique --top-module scan_flush_tb -Mdir $(3)/obj -o scan_flush \
    -j $(DFT_THREADS) $(3)/cells.v $(DFT_SRAM_MODELS) $(2) $(call scan_block_netlists,$(1)) \
    $(3)/harness.sv dft/scan_flush_tb.sv > $(3)/verilator.log 2>&1 \
    || { tail -n 30 $(3)/verilator.log; exit 1; }; \
timeout $(DFT_TIMEOUT) $(3)/obj/scan_flush $$(cat $(3)/expect.args) \
    +verilator+rand+reset+2 +verilator+seed+$(DFT_SEED) > $(3)/scan_flush.log 2>&1; \
status=$$?; \
if [ $$status -ne 0 ] || ! grep -qx "SCAN FLUSH PASS" $(3)/scan_flush.log; then \
    sed -n '/^chain /,/^SCAN FLUSH/p' $(3)/scan_flush.log; \
    echo "scan flush $(1): exit $$status, see $(3)/scan_flush.log"; exit 1; \
fi
endef

# -----------------------------------------------------------------------------
# Clock report run
# -----------------------------------------------------------------------------
# $(1) level, $(2) stage, $(3) corner: one session, one corner loaded.
define clock_session
FLOW_BLOCK=$(1) FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_THREADS=$(DFT_THREADS) FLOW_CORNER=$(3) \
FLOW_CORE_PERIOD=$(CORE_PERIOD_PS) \
FLOW_LEFS="$(CELL_LEFS) $(call macro_lefs,$(1))" \
FLOW_LIBS="$(CELL_LIBS_$(3)) $(call macro_libs,$(1)) $(call block_libs,$(1),$(3))" \
FLOW_DEF=$(BUILD_DIR)/$(1)/$(2).def FLOW_SPEF="$(call clock_spef,$(1),$(2))" \
FLOW_SDC=$(DFT_BUILD)/$(1)/clock/$(1)_clock.sdc FLOW_OUTPUT=$(DFT_BUILD)/$(1)/clock/$(2)_$(3).txt \
    $(LAYOUT_RUN) flow/common/clock_report.tcl > $(DFT_BUILD)/$(1)/clock/$(2)_$(3).log 2>&1 \
    || { tail -n 20 $(DFT_BUILD)/$(1)/clock/$(2)_$(3).log; exit 1; };
endef

clock_inputs = $(foreach stage,$($(1)_CLOCK_STAGES),$(BUILD_DIR)/$(1)/$(stage).def $(call clock_spef,$(1),$(stage))) \
               flow/common/clock_report.tcl scripts/clock_tree.py $(PLATFORM_DIR)/setRC.tcl \
               $(wildcard flow/$(1)/setup.tcl flow/$(1)/clock.tcl) $(call constraint_files,$(1)) \
               $(CELL_LEFS) $(call macro_lefs,$(1)) $(CELL_LIBS_SS) $(CELL_LIBS_TT) $(CELL_LIBS_FF) \
               $(call macro_libs,$(1)) $(foreach corner,$(DFT_CORNERS),$(call block_libs,$(1),$(corner)))

# -----------------------------------------------------------------------------
# Rules of one level
# -----------------------------------------------------------------------------
define dft_rules
$(DFT_BUILD)/$(1)/netlist.stamp: FORCE | $(call dft_dir,$(1))/$($(1)_SCAN_STAGE).odb
	@STAMP_SETTINGS='$(DFT_PHYSICAL_CELLS)' $(STAMP) $$@ \
	    $(call scan_def,$(1)) dft/write_netlist.tcl $(CELL_LEFS) $(call macro_lefs,$(1))

$(DFT_BUILD)/$(1)/netlist.v: $(DFT_BUILD)/$(1)/netlist.stamp
	@echo "netlist    $(1) $($(1)_SCAN_STAGE)"
	@FLOW_LEFS="$(CELL_LEFS) $(call macro_lefs,$(1))" FLOW_DEF=$(call scan_def,$(1)) \
	FLOW_PHYSICAL_CELLS="$(DFT_PHYSICAL_CELLS)" FLOW_OUTPUT=$$@.tmp \
	    $$(LAYOUT_RUN) dft/write_netlist.tcl > $(DFT_BUILD)/$(1)/netlist.log 2>&1 \
	    || { tail -n 20 $(DFT_BUILD)/$(1)/netlist.log; exit 1; }
	@mv -f $$@.tmp $$@

$(DFT_BUILD)/$(1)/scan_flush.stamp: FORCE | $(DFT_BUILD)/$(1)/netlist.v $(call scan_block_netlists,$(1))
	@STAMP_SETTINGS='$(strip $(call scan_settings,$(1)))' $(STAMP) $$@ \
	    $(DFT_BUILD)/$(1)/netlist.v $(call scan_block_netlists,$(1)) $(DFT_SCAN_SCRIPTS) \
	    $(DFT_SRAM_MODELS) $(CELL_LIBS_TT)

$(DFT_BUILD)/$(1)/scan_flush.passed: $(DFT_BUILD)/$(1)/scan_flush.stamp
	@echo "scan flush $(1) $($(1)_SCAN_STAGE)"
	@rm -f $$@
	@$$(call scan_flush,$(1),$(DFT_BUILD)/$(1)/netlist.v,$(DFT_BUILD)/$(1))
	@cp $(DFT_BUILD)/$(1)/scan_flush.log $$@

$(DFT_BUILD)/$(1)/clock.stamp: FORCE | $(foreach stage,$($(1)_CLOCK_STAGES),$(BUILD_DIR)/$(1)/$(stage).odb)
	@STAMP_SETTINGS='$($(1)_CLOCK_STAGES) $(DFT_CORNERS)' $(STAMP) $$@ $(call clock_inputs,$(1))

# The report's sessions drop the port's driving cell, as the timing views
# do, so that the insertion delay counts from the clock pin.
$(DFT_BUILD)/$(1)/clock_report.passed: $(DFT_BUILD)/$(1)/clock.stamp
	@echo "clock tree $(1) $($(1)_CLOCK_STAGES)"
	@rm -f $$@
	@mkdir -p $(DFT_BUILD)/$(1)/clock
	@sed '/^[[:space:]]*set_driving_cell/d' $($(1)_SDC) > $(DFT_BUILD)/$(1)/clock/$(1)_clock.sdc
	@$$(foreach stage,$($(1)_CLOCK_STAGES),$$(foreach corner,$(DFT_CORNERS),$$(call clock_session,$(1),$$(stage),$$(corner))))
	@$(PYTHON) scripts/clock_tree.py --level $(1) --text $(DFT_BUILD)/$(1)/clock_report.txt \
	    --json $(DFT_BUILD)/$(1)/clock_report.json \
	    $(foreach stage,$($(1)_CLOCK_STAGES),$(foreach corner,$(DFT_CORNERS),$(stage)=$(DFT_BUILD)/$(1)/clock/$(stage)_$(corner).txt))
	@cp $(DFT_BUILD)/$(1)/clock_report.txt $$@

$(DFT_BUILD)/$(1)/netlist.v $(DFT_BUILD)/$(1)/clock_report.passed: private TOOL_THREADS = $(DFT_THREADS)

.PHONY: $(1)-scan-flush $(1)-scan-flush-broken $(1)-clock-report
$(1)-scan-flush: $(DFT_BUILD)/$(1)/scan_flush.passed
	@sed -n '/^chain /,/^SCAN FLUSH/p' $$<

# Must fail: a copy of the netlist in which one scan input of chain
# $(1)_SCAN_BROKEN takes its flop's data input instead.
$(1)-scan-flush-broken: $(DFT_BUILD)/$(1)/netlist.v $(call scan_block_netlists,$(1))
	@echo "scan flush $(1) with chain $($(1)_SCAN_BROKEN) broken"
	@mkdir -p $(DFT_BUILD)/$(1)/broken
	@$(PYTHON) dft/scan_chains.py --netlist $(DFT_BUILD)/$(1)/netlist.v $(call scan_block_netlists,$(1)) \
	    --top $(1) --liberty $(CELL_LIBS_TT) --black-boxes $(DFT_SRAMS) --chains $($(1)_SCAN_CHAINS) \
	    --clocks $($(1)_SCAN_CLOCKS) --break-chain $($(1)_SCAN_BROKEN) --broken $(DFT_BUILD)/$(1)/broken/netlist.v
	@$$(call scan_flush,$(1),$(DFT_BUILD)/$(1)/broken/netlist.v,$(DFT_BUILD)/$(1)/broken)

$(1)-clock-report: $(DFT_BUILD)/$(1)/clock_report.passed
	@cat $$<
endef

$(foreach level,$(DFT_LEVELS),$(eval $(call dft_rules,$(level))))

.PRECIOUS: $(DFT_BUILD)/%.stamp $(DFT_BUILD)/%.v
