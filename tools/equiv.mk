# =============================================================================
# equiv.mk  Equivalence of a level's netlist with its RTL by eqcheck
# =============================================================================

EQUIV_THREADS ?= 4
EQUIV_WALL    ?= 900
EQUIV_JOB      = tools/equiv_job.yaml

equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_list   = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(foreach item,$(1),'$(item)')))
equiv_map    = $(subst =,: ,$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(1))))

# -----------------------------------------------------------------------------
# Rules of one level
# -----------------------------------------------------------------------------
# $(1) level. The level sets $(1)_EQUIV_STAGE, $(1)_EQUIV_NETLIST,
# $(1)_CLOCKS, $(1)_HELD (name=value) and $(1)_SCAN_OUTPUTS.
#
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so the job runs in the resolved folder with its inputs one below.
# The reference and the netlist copy both lose the scan outputs, and the
# synthesis stages of the same run guide the search.
define equiv_rules
.PHONY: $(1)-equiv
$(1)-equiv: $(BUILD_DIR)/$(1)/$($(1)_EQUIV_STAGE).odb
	@echo "equivalence $(1) $$($(1)_EQUIV_NETLIST)"
	@rm -rf $(BUILD_DIR)/checks/$(1)/equiv
	@mkdir -p $(BUILD_DIR)/checks/$(1)/equiv/inputs
	@$(SYNTH_TOOL) ref --top $(1) \
	    $$(foreach lib,$(CELL_LIBS_SS) $$(call macro_libs,$(1)),--lib $$(lib)) \
	    $$(foreach port,$$($(1)_SCAN_OUTPUTS),--remove-port $$(port)) \
	    --findings $(BUILD_DIR)/checks/$(1)/equiv/inputs/findings.txt \
	    -o $(BUILD_DIR)/checks/$(1)/equiv/inputs/reference.v $$($(1)_RTL) \
	    > $(BUILD_DIR)/checks/$(1)/equiv/reference.log 2>&1 \
	    || { tail -n 20 $(BUILD_DIR)/checks/$(1)/equiv/reference.log; exit 1; }
	@$(PYTHON) scripts/drop_ports.py $$($(1)_EQUIV_NETLIST) \
	    $(BUILD_DIR)/checks/$(1)/equiv/inputs/netlist.v --top $(1) --ports $$($(1)_SCAN_OUTPUTS)
	@sed -e '/^#/d' \
	    -e "s|@TOP@|$(1)|" \
	    -e "s|@LIBERTY@|$$(call equiv_list,$(CELL_LIBS_SS) $$(call macro_libs,$(1)))|" \
	    -e "s|@CLOCKS@|$$(call equiv_list,$$($(1)_CLOCKS))|" \
	    -e "s|@CONSTANTS@|$$(call equiv_map,$$($(1)_HELD))|" \
	    -e "s|@HINTS@|'$$$$(realpath $(BUILD_DIR)/$(1)/reports/synth/stages)'|" \
	    -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	    -e "s|@WALL@|$(EQUIV_WALL)|" \
	    $(EQUIV_JOB) > $(BUILD_DIR)/checks/$(1)/equiv/job.yaml
	@cd "$$$$(realpath $(BUILD_DIR)/checks/$(1)/equiv)" || exit 1; \
	    start=$$$$(date +%s); \
	    $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$$$?; \
	    sed -n 's/^.*Verdict: /Verdict: /p' run.log; \
	    echo "equivalence $(1): exit $$$$status after $$$$(( $$$$(date +%s) - start )) s"; \
	    [ $$$$status -eq 0 ] || { grep -v "search is at work" run.log | tail -n 15; exit 1; }
endef
