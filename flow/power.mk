# =============================================================================
# power.mk  Workload power and static IR drop of the routed levels
# =============================================================================

# Included after flow/flow.mk, dft/dft.mk and tb/tb.mk, whose kit lists,
# SRAM models, testbench files and simulator commands it uses. Outputs go to
# build/power, or build/grade_NAME/power for another grade.
#
# Every input from the layout is read through a content stamp, never as a
# prerequisite, so that these targets cannot start a layout stage.

POWER_BUILD         = $(BUILD_DIR)/power
POWER_THREADS      ?= 4
POWER_TIMEOUT      ?= 1200
POWER_CORNER        = TT
POWER_TEST          = workload
POWER_MIN_ANNOTATED = 95
POWER_LEVELS        = lookup_bank range_indexer
POWER_RUN           = $(call layout_run_threads,$(POWER_THREADS))

# The testbench clocks core_clk at a fixed period. A grade at another period
# reads the dump with its time axis scaled to its own period, the activity
# per cycle being the same.
POWER_BENCH_PERIOD_PS = 889
POWER_SCALED          = $(if $(filter $(POWER_BENCH_PERIOD_PS),$(CORE_PERIOD_PS)),,yes)
POWER_DUMP            = $(POWER_BUILD)/sim/$(POWER_TEST).vcd
POWER_VCD             = $(if $(POWER_SCALED),$(POWER_BUILD)/activity/$(POWER_TEST)_$(CORE_PERIOD_PS)ps.vcd,$(POWER_DUMP))

# Scopes of the dump, as the dump module writes them
POWER_CLOCK_SCOPE         = range_indexer_tb.dut
lookup_bank_POWER_SCOPE   = range_indexer_tb/dut/bank[0].u_bank
range_indexer_POWER_SCOPE = range_indexer_tb/dut

power_limits  = signoff/$(1)$(GRADE_SUFFIX).limits.toml
power_sources = signoff/parts/$(1).toml
power_layout  = $(BUILD_DIR)/$(1)/6_final
power_blocks  = $(foreach block,$($(1)_BLOCKS),$(block)=$(POWER_BUILD)/$(block)/power.txt)
power_time    = echo $$(( $$(date +%s) - start )) > $(POWER_BUILD)/seconds/$(1)

# -----------------------------------------------------------------------------
# Netlists of the routed levels
# -----------------------------------------------------------------------------
POWER_NETLISTS = $(foreach level,$(POWER_LEVELS),$(POWER_BUILD)/$(level)/netlist.v)

define power_netlist_rules
$(POWER_BUILD)/$(1)/netlist.stamp: FORCE
	@STAMP_SETTINGS='$(DFT_PHYSICAL_CELLS)' $(STAMP) $$@ \
	    $(call power_layout,$(1)).def dft/write_netlist.tcl $(CELL_LEFS) $(call macro_lefs,$(1))

$(POWER_BUILD)/$(1)/netlist.v: $(POWER_BUILD)/$(1)/netlist.stamp
	@echo "netlist    $(1) 6_final"
	@mkdir -p $(POWER_BUILD)/seconds
	@start=$$$$(date +%s); \
	FLOW_LEFS="$(CELL_LEFS) $(call macro_lefs,$(1))" FLOW_DEF=$(call power_layout,$(1)).def \
	FLOW_PHYSICAL_CELLS="$(DFT_PHYSICAL_CELLS)" FLOW_OUTPUT=$$@.tmp \
	    $(POWER_RUN) dft/write_netlist.tcl > $(POWER_BUILD)/$(1)/netlist.log 2>&1 \
	    || { tail -n 20 $(POWER_BUILD)/$(1)/netlist.log; exit 1; }; \
	$$(call power_time,netlist_$(1))
	@mv -f $$@.tmp $$@
endef

$(foreach level,$(POWER_LEVELS),$(eval $(call power_netlist_rules,$(level))))

# -----------------------------------------------------------------------------
# Workload run on the netlists
# -----------------------------------------------------------------------------
# The top's netlist with the bank's, zero-delay cell models and the SRAM
# models. The dump module beside the testbench writes the nets of the top
# and of bank[0], and the log must end in BENCH PASS.
POWER_SIM_FILES = $(POWER_BUILD)/sim/cells.v $(DFT_SRAM_MODELS) $(POWER_NETLISTS) \
                  $(TB_FILES) flow/common/power_dump.sv

$(POWER_BUILD)/sim/cells.v: $(POWER_NETLISTS) dft/cell_models.py
	@mkdir -p $(@D)
	@$(PYTHON) dft/cell_models.py --liberty $(CELL_LIBS_TT) --netlist $(POWER_NETLISTS) \
	    --skip $(DFT_SRAMS) --output $@.tmp > $(@D)/cells.log 2>&1 || { cat $(@D)/cells.log; exit 1; }
	@mv -f $@.tmp $@

$(POWER_BUILD)/sim/sim.stamp: FORCE $(POWER_BUILD)/sim/cells.v $(POWER_NETLISTS)
	@STAMP_SETTINGS='$(POWER_TEST) $(TB_PERIOD) $(SIM_TOOL)' $(STAMP) $@ \
	    $(POWER_SIM_FILES) tests/cases/$(POWER_TEST).hex

$(POWER_DUMP): $(POWER_BUILD)/sim/sim.stamp
	@echo "simulate   $(TB_TOP) +test=$(POWER_TEST) on the routed netlists"
	@mkdir -p $(@D) $(POWER_BUILD)/seconds
	@printf "%s\n" $(POWER_SIM_FILES) > $(@D)/files.f
	@rm -f $@ $@.tmp
	@start=$$(date +%s); \
	timeout $(POWER_TIMEOUT) $(call netlist_sim,$(@D)/files.f,$(TB_TOP) power_dump,$(POWER_THREADS), \
	    +test=$(POWER_TEST) +period_ns=$(TB_PERIOD) +power_vcd=$@.tmp) > $(@D)/$(POWER_TEST).log 2>&1; \
	status=$$?; $(call power_time,simulation); \
	grep -E "^(FIGURE|BENCH|note: $(POWER_TEST))" $(@D)/$(POWER_TEST).log; \
	if [ $$status -ne 0 ] || [ "$$(grep -v '^- ' $(@D)/$(POWER_TEST).log | tail -n 1)" != "BENCH PASS" ]; then \
	    tail -n 20 $(@D)/$(POWER_TEST).log; \
	    echo "simulation: exit $$status, see $(@D)/$(POWER_TEST).log"; exit 1; \
	fi
	@mv -f $@.tmp $@

# -----------------------------------------------------------------------------
# Activity at the grade's period
# -----------------------------------------------------------------------------
$(POWER_BUILD)/activity/clock.txt: $(POWER_DUMP) scripts/power_activity.py
	@echo "activity   core_clk at $(CORE_PERIOD_PS) ps$(if $(POWER_SCALED),, (the dump as it is))"
	@mkdir -p $(@D) $(POWER_BUILD)/seconds
	@start=$$(date +%s); \
	$(PYTHON) scripts/power_activity.py $(POWER_DUMP) --scope $(POWER_CLOCK_SCOPE) --record $@.tmp \
	    $(if $(POWER_SCALED),--period-ps $(CORE_PERIOD_PS) --output $(POWER_VCD)) || exit 1; \
	$(call power_time,activity)
	@mv -f $@.tmp $@

# -----------------------------------------------------------------------------
# Power and IR sessions
# -----------------------------------------------------------------------------
# One corner loaded. The top's session takes the bank's measured power for
# each bank instance, so it follows the bank's.
power_libs = $(CELL_LIBS_$(POWER_CORNER)) $(call macro_libs,$(1)) $(call block_libs,$(1),$(POWER_CORNER))

define power_session_rules
$(POWER_BUILD)/$(1)/power.stamp: FORCE
	@STAMP_SETTINGS='$(CORE_PERIOD_PS) $(POWER_CORNER) $($(1)_POWER_SCOPE) $(POWER_SCALED)' $(STAMP) $$@ \
	    $(call power_layout,$(1)).def $(call power_layout,$(1)).spef flow/common/power.tcl \
	    $(call constraint_files,$(1)) $(call power_limits,$(1)) $(call power_sources,$(1)) \
	    $(CELL_LEFS) $(call macro_lefs,$(1)) $(call power_libs,$(1)) \
	    $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules

$(POWER_BUILD)/$(1)/power.txt: $(POWER_BUILD)/$(1)/power.stamp $(POWER_BUILD)/activity/clock.txt \
                              $(foreach block,$($(1)_BLOCKS),$(POWER_BUILD)/$(block)/power.txt)
	@echo "power      $(1) $(POWER_CORNER) at $(CORE_PERIOD_PS) ps"
	@mkdir -p $(POWER_BUILD)/$(1) $(POWER_BUILD)/seconds
	@rm -f $$@
	@start=$$$$(date +%s); \
	FLOW_BLOCK=$(1) FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_THREADS=$(POWER_THREADS) FLOW_CORNER=$(POWER_CORNER) \
	FLOW_CORE_PERIOD=$(CORE_PERIOD_PS) FLOW_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	FLOW_LEFS="$(CELL_LEFS) $(call macro_lefs,$(1))" FLOW_LIBS="$(call power_libs,$(1))" \
	FLOW_DEF=$(call power_layout,$(1)).def FLOW_SPEF=$(call power_layout,$(1)).spef FLOW_SDC=$($(1)_SDC) \
	FLOW_VCD=$(POWER_VCD) FLOW_VCD_SCOPE='$($(1)_POWER_SCOPE)' \
	FLOW_LIMITS=$(call power_limits,$(1)) FLOW_SOURCES=$(call power_sources,$(1)) \
	FLOW_BLOCK_POWER="$(call power_blocks,$(1))" FLOW_OUTPUT=$$@.tmp \
	    $(POWER_RUN) flow/common/power.tcl > $(POWER_BUILD)/$(1)/power.log 2>&1 \
	    || { tail -n 20 $(POWER_BUILD)/$(1)/power.log; exit 1; }; \
	$$(call power_time,session_$(1))
	@mv -f $$@.tmp $$@
endef

$(foreach level,$(POWER_LEVELS),$(eval $(call power_session_rules,$(level))))

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
power_summary = $(PYTHON) scripts/power_summary.py --grade $(GRADE) --period-ps $(CORE_PERIOD_PS) \
    --simulation $(POWER_BUILD)/sim/$(POWER_TEST).log --clock $(POWER_BUILD)/activity/clock.txt \
    --min-annotated $(POWER_MIN_ANNOTATED) --seconds $(POWER_BUILD)/seconds \
    $(foreach level,$(POWER_LEVELS),--level $(level):$(call power_limits,$(level)):$(POWER_BUILD)/$(level)/power.txt:$(2)$(level)/power.log) \
    $(1)

.PHONY: power-standin power-standin-bad
power-standin: $(foreach level,$(POWER_LEVELS),$(POWER_BUILD)/$(level)/power.txt)
	@$(call power_summary,--text $(POWER_BUILD)/summary.txt,$(POWER_BUILD)/)

# Must fail twice on the grade's own figures: with a bank limit of 0.05%
# (exit 1), and with the bank's session log cut off before its drop
# analysis (exit 2).
define power_expect
status=$$?; \
if [ $$status -ne $(2) ]; then \
    cat $(POWER_BUILD)/bad/$(1).log; \
    echo "power-standin-bad: the $(1) case gave exit $$status, not $(2)"; exit 1; \
fi; \
echo "power-standin-bad: the $(1) case fails as it must (exit $$status): $$(tail -n 1 $(POWER_BUILD)/bad/$(1).log)"
endef

power-standin-bad: $(foreach level,$(POWER_LEVELS),$(POWER_BUILD)/$(level)/power.txt)
	@mkdir -p $(POWER_BUILD)/bad/lookup_bank $(POWER_BUILD)/bad/range_indexer
	@sed '/^== ir drop/,$$d' $(POWER_BUILD)/lookup_bank/power.log > $(POWER_BUILD)/bad/lookup_bank/power.log
	@cp $(POWER_BUILD)/range_indexer/power.log $(POWER_BUILD)/bad/range_indexer/power.log
	@$(call power_summary,--ir-limit lookup_bank=0.05,$(POWER_BUILD)/) > $(POWER_BUILD)/bad/tight.log 2>&1; \
	    $(call power_expect,tight,1)
	@$(call power_summary,,$(POWER_BUILD)/bad/) > $(POWER_BUILD)/bad/truncated.log 2>&1; \
	    $(call power_expect,truncated,2)
