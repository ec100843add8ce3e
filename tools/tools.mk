# =============================================================================
# tools.mk  Commands of synthesis, layout, simulation and equivalence
# =============================================================================

SYNTH_TOOL  ?= gatesyn
LAYOUT_TOOL ?= laypnr
SIM_TOOL    ?= poppy
EQUIV_TOOL  ?= eqcheck

TOOL_THREADS ?= 8

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# tools/synth.tcl takes its settings from SYNTH_* environment variables.
SYNTH_RUN      = $(SYNTH_TOOL) tools/synth.tcl
SYNTH_THREADS  = $(TOOL_THREADS)

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
# A stage script runs to its end in one session. The hooks add the layout
# tool's own commands to the flow's OpenROAD steps.
LAYOUT_RUN     = $(LAYOUT_TOOL) -no_init -no_splash -threads $(TOOL_THREADS) -exit
LAYOUT_HOOKS   = tools/layout_hooks.tcl

# -----------------------------------------------------------------------------
# Versions
# -----------------------------------------------------------------------------
TOOL_VERSION_COMMANDS = \
	"$(SYNTH_TOOL) --version" \
	"$(LAYOUT_TOOL) --version" \
	"$(SIM_TOOL) --version" \
	"$(EQUIV_TOOL) --version"
