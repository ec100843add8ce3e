# =============================================================================
# eco.mk  Equivalence of the ECO bank with its patched RTL by eqcheck
# =============================================================================

# Included by eco/layout.mk, whose ECO_* settings and patched RTL list it
# uses, after tools/equiv.mk.

ECO_EQUIV_DIR = $(BUILD_DIR)/checks/lookup_bank_eco
ECO_PAIR_JOB  = tools/eco_job.yaml

eco_job_fill = sed -e '/^\#/d' \
	-e "s|@TOP@|lookup_bank|" \
	-e "s|@LIBERTY@|$(call equiv_list,$(CELL_LIBS_SS) $(call macro_libs,lookup_bank))|" \
	-e "s|@CLOCKS@|$(call equiv_list,$(lookup_bank_CLOCKS))|" \
	-e "s|@CONSTANTS@|$(call equiv_map,$(lookup_bank_HELD))|" \
	-e "s|@THREADS@|$(EQUIV_THREADS)|" \
	-e "s|@WALL@|$(EQUIV_WALL)|"

# $(1) folder. Runs the job there, in the resolved path, and passes on
# exit 0 alone.
define eco_equiv_run
cd "$$(realpath $(1))" || exit 1; \
    start=$$(date +%s); \
    $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
    sed -n 's/^.*Verdict: /Verdict: /p' run.log; \
    echo "equivalence $(notdir $(1)): exit $$status after $$(( $$(date +%s) - start )) s"; \
    [ $$status -eq 0 ] || { grep -v "search is at work" run.log | tail -n 15; exit 1; }
endef

# -----------------------------------------------------------------------------
# Proof
# -----------------------------------------------------------------------------
# The proof has two steps, with scan held off and the scan outputs taken off
# as for the base bank. The synthesized netlist is proved against the
# patched RTL as the base bank's is, with its own synthesis stages as hints,
# and the ECO layout's netlist against that synthesized netlist, register by
# register. A proof of the layout straight against the RTL found no relation
# between the registers within 900 s, since the stages of no synthesis run
# describe the patched layout.
.PHONY: lookup_bank_eco-equiv
lookup_bank_eco-equiv: $(ECO_DIR)/6_final.odb
	@rm -rf $(ECO_EQUIV_DIR)/synthesis $(ECO_EQUIV_DIR)/layout
	@mkdir -p $(ECO_EQUIV_DIR)/synthesis/inputs $(ECO_EQUIV_DIR)/layout/inputs
	@echo "equivalence lookup_bank_eco $(ECO_DIR)/1_synth.v against the patched RTL"
	@$(SYNTH_TOOL) ref --top lookup_bank \
	    $(foreach lib,$(CELL_LIBS_SS) $(call macro_libs,lookup_bank),--lib $(lib)) \
	    $(foreach port,$(lookup_bank_SCAN_OUTPUTS),--remove-port $(port)) \
	    --findings $(ECO_EQUIV_DIR)/synthesis/inputs/findings.txt \
	    -o $(ECO_EQUIV_DIR)/synthesis/inputs/reference.v $(eco_rtl_files) \
	    > $(ECO_EQUIV_DIR)/synthesis/reference.log 2>&1 \
	    || { tail -n 20 $(ECO_EQUIV_DIR)/synthesis/reference.log; exit 1; }
	@$(PYTHON) scripts/drop_ports.py $(ECO_DIR)/1_synth.v $(ECO_EQUIV_DIR)/synthesis/inputs/netlist.v \
	    --top lookup_bank --ports $(lookup_bank_SCAN_OUTPUTS)
	@$(eco_job_fill) -e "s|@HINTS@|'$$(realpath $(ECO_DIR)/reports/synth/stages)'|" \
	    $(EQUIV_JOB) > $(ECO_EQUIV_DIR)/synthesis/job.yaml
	@$(call eco_equiv_run,$(ECO_EQUIV_DIR)/synthesis)
	@echo "equivalence lookup_bank_eco $(ECO_DIR)/6_final.v against $(ECO_DIR)/1_synth.v"
	@cp $(ECO_EQUIV_DIR)/synthesis/inputs/netlist.v $(ECO_EQUIV_DIR)/layout/inputs/synthesis.v
	@$(PYTHON) scripts/drop_ports.py $(ECO_DIR)/6_final.v $(ECO_EQUIV_DIR)/layout/inputs/layout.v \
	    --top lookup_bank --ports $(lookup_bank_SCAN_OUTPUTS)
	@$(eco_job_fill) $(ECO_PAIR_JOB) > $(ECO_EQUIV_DIR)/layout/job.yaml
	@$(call eco_equiv_run,$(ECO_EQUIV_DIR)/layout)
