# =============================================================================
# flat.mk  Flat timing of the top with its banks linked in
# =============================================================================

# Included after flow/flow.mk, whose kit settings, stamps and layout command
# it uses.

FLAT_DIR          ?= $(BUILD_DIR)/flat
FLAT_THREADS      ?= 4
FLAT_TOP           = range_indexer
FLAT_BANK          = lookup_bank
FLAT_TOP_CONFIG    = signoff/$(FLAT_TOP)$(GRADE_SUFFIX).toml
FLAT_BANK_CONFIG   = signoff/$(FLAT_BANK)$(GRADE_SUFFIX).toml
FLAT_SDC_HELPER    = /opt/signoff/sdc.tcl
FLAT_MODES         = func shift
FLAT_CORNERS       = ss ff
FLAT_SESSIONS      = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

# Worst paths listed per check, and the least share of each level's driver
# nets that its SPEF must annotate.
FLAT_PATHS         = 10
FLAT_MIN_ANNOTATED = 0.99

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
FLAT_BANK_NETLIST ?= $(BUILD_DIR)/$(FLAT_BANK)/6_final.v
FLAT_BANK_SPEF    ?= $(BUILD_DIR)/$(FLAT_BANK)/6_final.spef

# Until the top's extracted SPEF exists, FLAT_TOP_ESTIMATE names one of its
# stages (4_1_cts, say). That stage's netlist is then timed with parasitics
# estimated from its placement, and the summary gives no verdict.
FLAT_TOP_ESTIMATE ?=
ifeq ($(FLAT_TOP_ESTIMATE),)
FLAT_TOP_NETLIST    ?= $(BUILD_DIR)/$(FLAT_TOP)/6_final.v
FLAT_TOP_SPEF       ?= $(BUILD_DIR)/$(FLAT_TOP)/6_final.spef
FLAT_TOP_PARASITICS  = extracted
else
FLAT_TOP_NETLIST    ?= $(BUILD_DIR)/$(FLAT_TOP)/$(FLAT_TOP_ESTIMATE).v
FLAT_TOP_SPEF       ?= $(FLAT_DIR)/$(FLAT_TOP)_$(FLAT_TOP_ESTIMATE)_estimated.spef
FLAT_TOP_PARASITICS  = estimated from the placement of $(FLAT_TOP_ESTIMATE)
endif

FLAT_LIBS_ss = $(CELL_LIBS_SS) $(call macro_libs,$(FLAT_BANK))
FLAT_LIBS_ff = $(CELL_LIBS_FF) $(call macro_libs,$(FLAT_BANK))

FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_BANK_NETLIST) $(FLAT_BANK_SPEF) \
	$(FLAT_TOP_CONFIG) $(FLAT_BANK_CONFIG) $(sort $(wildcard constraints/*.sdc)) $(FLAT_SDC_HELPER) \
	flow/flat/timing.tcl flow/common/checks.tcl scripts/flat_timing.py

# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------
# $(1) mode, $(2) corner
flat_env = FLAT_MODE=$(1) FLAT_CORNER=$(2) \
	FLAT_REPORTS=$(FLAT_DIR)/$(1)_$(2) \
	FLAT_THREADS=$(FLAT_THREADS) \
	FLAT_TOP=$(FLAT_TOP) \
	FLAT_BLOCK=$(FLAT_BANK) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	FLAT_TOP_PARASITICS="$(FLAT_TOP_PARASITICS)" \
	FLAT_BLOCK_NETLIST=$(FLAT_BANK_NETLIST) \
	FLAT_BLOCK_SPEF=$(FLAT_BANK_SPEF) \
	FLAT_SDC_HELPER=$(FLAT_SDC_HELPER) \
	FLAT_CORE_PERIOD=$(CORE_PERIOD_PS) \
	FLAT_PATHS=$(FLAT_PATHS) \
	FLAT_MIN_ANNOTATED=$(FLAT_MIN_ANNOTATED) \
	FLAT_LIBS="$(strip $(FLAT_LIBS_$(2)))"

# Each mode takes the SDC files that its sign-off configurations list.
flat_sdc_env = top_sdc=$$($(PYTHON) scripts/flat_timing.py sdc $(FLAT_TOP_CONFIG) $(1)) || exit 1; \
	bank_sdc=$$($(PYTHON) scripts/flat_timing.py sdc $(FLAT_BANK_CONFIG) $(1)) || exit 1

# $(1) mode, $(2) corner
define flat_session
$(FLAT_DIR)/$(1)_$(2)/inputs.stamp: FORCE | $(FLAT_INPUTS)
	@STAMP_SETTINGS='$$(strip $$(call flat_env,$(1),$(2)))' $(STAMP) $$@ $(FLAT_INPUTS)

$(FLAT_DIR)/$(1)_$(2)/figures.txt: $(FLAT_DIR)/$(1)_$(2)/inputs.stamp
	@echo "flat       $(1) $(2)"
	@$$(call flat_sdc_env,$(1)); \
	$$(call flat_env,$(1),$(2)) FLAT_TOP_SDC="$$$$top_sdc" FLAT_BLOCK_SDC="$$$$bank_sdc" \
	    $$(LAYOUT_RUN) flow/flat/timing.tcl > $(FLAT_DIR)/$(1)_$(2)/timing.log 2>&1 \
	    || { tail -n 30 $(FLAT_DIR)/$(1)_$(2)/timing.log; exit 1; }

$(FLAT_DIR)/$(1)_$(2)/figures.txt: private TOOL_THREADS = $(FLAT_THREADS)
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

# -----------------------------------------------------------------------------
# Estimated parasitics of the top
# -----------------------------------------------------------------------------
# One file serves both corners, because the estimate takes one set of wire
# values.
$(FLAT_DIR)/$(FLAT_TOP)_%_estimated.stamp: FORCE
	@STAMP_SETTINGS='$(strip $(call layout_env,$(FLAT_TOP)))' $(STAMP) $@ \
	    $(BUILD_DIR)/$(FLAT_TOP)/$*.odb flow/flat/top_estimate.tcl flow/common/setup.tcl \
	    flow/common/checks.tcl flow/$(FLAT_TOP)/setup.tcl $(call constraint_files,$(FLAT_TOP)) \
	    $(LAYOUT_HOOKS) $(call block_views,$(FLAT_TOP))

$(FLAT_DIR)/$(FLAT_TOP)_%_estimated.spef: $(FLAT_DIR)/$(FLAT_TOP)_%_estimated.stamp
	@echo "flat       $(FLAT_TOP) $* parasitics estimate"
	@$(call layout_env,$(FLAT_TOP)) FLOW_CORNERS=ss FLOW_REPORTS=$(FLAT_DIR)/estimate \
	    FLOW_INPUT=$(BUILD_DIR)/$(FLAT_TOP)/$*.odb FLOW_OUTPUT=$@ \
	    $(LAYOUT_RUN) flow/flat/top_estimate.tcl > $(FLAT_DIR)/$(FLAT_TOP)_$*_estimated.log 2>&1 \
	    || { rm -f $@; tail -n 30 $(FLAT_DIR)/$(FLAT_TOP)_$*_estimated.log; exit 1; }

$(FLAT_DIR)/$(FLAT_TOP)_%_estimated.stamp $(FLAT_DIR)/$(FLAT_TOP)_%_estimated.spef: private TOOL_THREADS = $(FLAT_THREADS)

.PRECIOUS: $(FLAT_DIR)/$(FLAT_TOP)_%_estimated.stamp $(FLAT_DIR)/$(FLAT_TOP)_%_estimated.spef

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
# The sessions run one after another, since each takes FLAT_THREADS cores.
.NOTPARALLEL: flat-timing

.PHONY: flat-timing
flat-timing: $(FLAT_SESSIONS:%=$(FLAT_DIR)/%/figures.txt)
	@$(PYTHON) scripts/flat_timing.py summary --paths $(FLAT_PATHS) --text $(FLAT_DIR)/summary.txt \
	    --json $(FLAT_DIR)/summary.json $(FLAT_SESSIONS:%=$(FLAT_DIR)/%)

# -----------------------------------------------------------------------------
# Bad input
# -----------------------------------------------------------------------------
# The functional SS session reads a bank SPEF cut after half of its nets.
# The annotation check must stop it, so this target fails.
FLAT_BAD_DIR  = $(FLAT_DIR)/bad
FLAT_BAD_SPEF = $(FLAT_BAD_DIR)/$(FLAT_BANK)_half.spef

.PHONY: flat-timing-bad
flat-timing-bad: private TOOL_THREADS = $(FLAT_THREADS)
flat-timing-bad: | $(FLAT_INPUTS)
	@mkdir -p $(FLAT_BAD_DIR)
	@nets=$$(grep -c '^\*D_NET' $(FLAT_BANK_SPEF)); \
	awk -v keep=$$((nets / 2)) '/^\*D_NET/ { if (++seen > keep) exit } { print }' \
	    $(FLAT_BANK_SPEF) > $(FLAT_BAD_SPEF)
	@echo "flat       func ss with $(FLAT_BAD_SPEF)"
	@$(call flat_sdc_env,func); \
	$(call flat_env,func,ss) FLAT_REPORTS=$(FLAT_BAD_DIR) FLAT_BLOCK_SPEF=$(FLAT_BAD_SPEF) \
	    FLAT_TOP_SDC="$$top_sdc" FLAT_BLOCK_SDC="$$bank_sdc" \
	    $(LAYOUT_RUN) flow/flat/timing.tcl > $(FLAT_BAD_DIR)/timing.log 2>&1 \
	    || { grep -A 8 '^Error' $(FLAT_BAD_DIR)/timing.log; exit 1; }
