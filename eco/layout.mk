# =============================================================================
# layout.mk  Layout stage of the lookup bank's ECO revision
# =============================================================================

# Included after flow/flow.mk and flow/route.mk, whose settings and macros it
# uses. The ECO revision starts from the base bank's final database and
# writes its outputs, under the base flow's names, to build/lookup_bank_eco.
# Every step is stamped by content, so a new base layout, patch or script
# redoes what follows from it.
ECO_DIR      = $(BUILD_DIR)/lookup_bank_eco
ECO_BASE_DIR = $(BUILD_DIR)/lookup_bank
ECO_BASE     = $(ECO_BASE_DIR)/6_final

# Patched copy of the sources, and the target of eco/eco.mk that makes it
ECO_RTL_DIR    ?= $(ECO_SRC)
ECO_RTL_TARGET ?= eco-rtl

.PHONY: lookup_bank_eco-synth lookup_bank_eco-final lookup_bank_eco-gds lookup_bank_eco-views \
        lookup_bank_eco-base eco-changes eco-changes-bad

# -----------------------------------------------------------------------------
# Base layout
# -----------------------------------------------------------------------------
# The ECO reads the base layout as it stands and builds it only where it is
# missing, so that work on the ECO never starts the base flow again. Its
# content is in the stamps below. make signoff builds the base first.
lookup_bank_eco-base:
	@[ -f $(ECO_BASE).odb ] && [ -f $(ECO_BASE).def ] && [ -f $(ECO_BASE).v ] \
	    || $(MAKE) --no-print-directory lookup_bank-final

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# The copy is made while make runs, so its file list is read from the folder
# then, in the order of the base level's list.
eco_rtl_files = $$(ls $(ECO_RTL_DIR)/rtl/common/*_pkg.sv 2>/dev/null; \
                   ls $(ECO_RTL_DIR)/rtl/common/*.sv | grep -v _pkg.sv; \
                   ls $(ECO_RTL_DIR)/rtl/bank/*.sv)

# The base level's settings with the patched sources and the revision's own
# outputs. In a shell command the later of two assignments wins.
eco_synth_env = $(call synth_env,lookup_bank) \
	SYNTH_NETLIST=$(ECO_DIR)/1_synth.v \
	SYNTH_REPORTS=$(ECO_DIR)/reports/synth

$(ECO_DIR)/1_synth.stamp: FORCE $(ECO_RTL_TARGET)
	@STAMP_SETTINGS='$(strip $(eco_synth_env))' $(STAMP) $@ \
	    $(eco_rtl_files) $(call constraint_files,lookup_bank) tools/synth.tcl

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/1_synth.stamp
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports/synth
	@echo "synthesis  lookup_bank_eco"
	@$(eco_synth_env) SYNTH_RTL="$$(echo $(eco_rtl_files))" $(SYNTH_RUN) > $(ECO_DIR)/logs/1_synth.log 2>&1 \
	    || { tail -n 30 $(ECO_DIR)/logs/1_synth.log; exit 1; }

lookup_bank_eco-synth: $(ECO_DIR)/1_synth.v

# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------
# The cones of the changed registers and SRAM inputs, from the new netlist
# onto the base layout's. The scan outputs are left out, since the RTL ties
# them low and the layout stitches them.
ECO_SKIP_PORTS = scan_out*
ECO_LIBS       = $(CELL_LIBS_SS) $(call macro_libs,lookup_bank)

$(ECO_DIR)/cones.stamp: FORCE | lookup_bank_eco-base $(ECO_DIR)/1_synth.v
	@STAMP_SETTINGS='$(ECO_SKIP_PORTS) $(ECO_LIBS)' $(STAMP) $@ \
	    $(ECO_DIR)/1_synth.v $(ECO_BASE).v $(ECO_BASE).def flow/eco/cones.py

$(ECO_DIR)/cones.tcl: $(ECO_DIR)/cones.stamp
	@mkdir -p $(ECO_DIR)/reports
	@echo "cones      lookup_bank_eco"
	@$(PYTHON) flow/eco/cones.py --new $(ECO_DIR)/1_synth.v --base $(ECO_BASE).v --def $(ECO_BASE).def \
	    --liberty $(ECO_LIBS) --skip-ports '$(ECO_SKIP_PORTS)' \
	    --patch $@.tmp --report $(ECO_DIR)/reports/cones.txt
	@mv -f $@.tmp $@

# -----------------------------------------------------------------------------
# Layout stage
# -----------------------------------------------------------------------------
# One session on the base bank's final database: the patch, placement of the
# new cells, their clock and scan, repair of the new cones, routing of the
# touched nets and fill.
eco_layout_env = $(call layout_env,lookup_bank) \
	FLOW_REPORTS=$(ECO_DIR)/reports \
	FLOW_ROUTE_HOOKS=$(ROUTE_HOOKS) \
	FLOW_ECO_PATCH=$(ECO_DIR)/cones.tcl

eco_layout_scripts = flow/eco/bank.tcl flow/common/setup.tcl flow/common/checks.tcl \
	flow/common/report.tcl flow/common/routing.tcl flow/lookup_bank/setup.tcl \
	flow/lookup_bank/global_route.tcl flow/lookup_bank/route.tcl flow/lookup_bank/finish.tcl

$(ECO_DIR)/6_final.stamp: FORCE | lookup_bank_eco-base $(ECO_DIR)/cones.tcl
	@STAMP_SETTINGS='$(strip $(eco_layout_env))' $(STAMP) $@ \
	    $(ECO_BASE).odb $(ECO_DIR)/cones.tcl $(eco_layout_scripts) $(call constraint_files,lookup_bank) \
	    $(LAYOUT_HOOKS) $(ROUTE_HOOKS)

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/6_final.stamp
	@mkdir -p $(ECO_DIR)/logs
	@echo "layout     lookup_bank_eco 6_final"
	@$(eco_layout_env) FLOW_INPUT=$(ECO_BASE).odb FLOW_OUTPUT=$@ \
	    $(LAYOUT_RUN) flow/eco/bank.tcl > $(ECO_DIR)/logs/6_final.log 2>&1 \
	    || { tail -n 30 $(ECO_DIR)/logs/6_final.log; exit 1; }

lookup_bank_eco-final: $(ECO_DIR)/6_final.odb

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
$(ECO_DIR)/6_final.gds.stamp: FORCE | $(ECO_DIR)/6_final.odb
	@STAMP_SETTINGS='$(STREAM_EMPTY)' $(STAMP) $@ $(ECO_DIR)/6_final.def flow/common/stream.py \
	    $(STREAM_TECH) $(CELL_LEFS) $(call macro_lefs,lookup_bank) $(CELL_GDS)

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.gds.stamp
	@echo "stream     lookup_bank_eco 6_final"
	@$(STREAM_PYTHON) flow/common/stream.py --def $(ECO_DIR)/6_final.def --top lookup_bank \
	    --tech $(STREAM_TECH) --lef $(CELL_LEFS) $(call macro_lefs,lookup_bank) --gds $(CELL_GDS) \
	    --allow-empty '$(STREAM_EMPTY)' --output $@ > $(ECO_DIR)/logs/6_final_gds.log 2>&1 \
	    || { tail -n 30 $(ECO_DIR)/logs/6_final_gds.log; exit 1; }

lookup_bank_eco-gds: $(ECO_DIR)/6_final.gds

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
# The abstract and each corner's Liberty, in a session of their own, from
# constraints without driving cells, as for the base bank.
eco_view_env = $(call view_env,lookup_bank) \
	FLOW_REPORTS=$(ECO_DIR)/reports \
	FLOW_SDC=$(ECO_DIR)/views/lookup_bank_views.sdc \
	FLOW_INPUT=$(ECO_DIR)/6_final.odb

$(ECO_DIR)/views/lookup_bank_views.sdc: $(lookup_bank_SDC)
	@mkdir -p $(@D)
	@sed '/^[[:space:]]*set_driving_cell/d' $< > $@

$(ECO_DIR)/views/views.stamp: FORCE | $(ECO_DIR)/6_final.odb $(ECO_DIR)/views/lookup_bank_views.sdc
	@STAMP_SETTINGS='$(strip $(eco_view_env))' $(STAMP) $@ \
	    $(ECO_DIR)/6_final.odb $(ECO_DIR)/views/lookup_bank_views.sdc \
	    flow/common/setup.tcl flow/common/checks.tcl flow/common/views.tcl \
	    flow/lookup_bank/setup.tcl $(call constraint_files,lookup_bank) $(LAYOUT_HOOKS)

$(ECO_DIR)/views/lookup_bank.lef: $(ECO_DIR)/views/views.stamp
	@echo "view       lookup_bank_eco abstract"
	@$(eco_view_env) FLOW_CORNERS=ss FLOW_OUTPUT=$@ \
	    $(LAYOUT_RUN) flow/common/views.tcl > $(ECO_DIR)/logs/views_lef.log 2>&1 \
	    || { tail -n 30 $(ECO_DIR)/logs/views_lef.log; exit 1; }

$(ECO_DIR)/views/lookup_bank_%.lib: $(ECO_DIR)/views/views.stamp
	@echo "view       lookup_bank_eco $*"
	@$(eco_view_env) FLOW_CORNERS=$(call lowercase,$*) FLOW_OUTPUT=$@ \
	    $(LAYOUT_RUN) flow/common/views.tcl > $(ECO_DIR)/logs/views_$*.log 2>&1 \
	    || { tail -n 30 $(ECO_DIR)/logs/views_$*.log; exit 1; }

lookup_bank_eco-views: $(ECO_DIR)/views/lookup_bank.lef \
	$(foreach corner,$(VIEW_CORNERS),$(ECO_DIR)/views/lookup_bank_$(corner).lib)

# -----------------------------------------------------------------------------
# Cells added and moved
# -----------------------------------------------------------------------------
# The count against the specification's limit of 300 cells per bank. The bad
# cases must fail: a component line that cannot be read, and 301 cells
# added to a small base.
ECO_CHANGES      = scripts/eco_changes.py
ECO_CHANGES_CASE = tests/cases/eco_changes

eco-changes: $(ECO_DIR)/6_final.odb
	@$(PYTHON) $(ECO_CHANGES) $(ECO_BASE).def $(ECO_DIR)/6_final.def \
	    --report $(ECO_DIR)/reports/eco_changes.txt > /dev/null; status=$$?; \
	    tail -n 10 $(ECO_DIR)/reports/eco_changes.txt; exit $$status

eco-changes-bad:
	@mkdir -p $(ECO_DIR)/tests
	@count=$$(sed -n 's/^COMPONENTS \([0-9]*\) ;/\1/p' $(ECO_CHANGES_CASE)/base.def); \
	    sed -e "s/^COMPONENTS [0-9]* ;/COMPONENTS $$((count + 301)) ;/" -e '/^END COMPONENTS/,$$d' \
	        $(ECO_CHANGES_CASE)/base.def > $(ECO_DIR)/tests/over.def; \
	    for index in $$(seq 301); do \
	        echo "    - spare_$$index BUFx2_ASAP7_75t_R + PLACED ( $$((index * 540)) 270 ) N ;"; \
	    done >> $(ECO_DIR)/tests/over.def; \
	    sed -n '/^END COMPONENTS/,$$p' $(ECO_CHANGES_CASE)/base.def >> $(ECO_DIR)/tests/over.def
	@for case in $(ECO_CHANGES_CASE)/unparsed.def:2 $(ECO_DIR)/tests/over.def:1; do \
	    $(PYTHON) $(ECO_CHANGES) $(ECO_CHANGES_CASE)/base.def $${case%:*} > $(ECO_DIR)/tests/eco_changes.log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne $${case#*:} ]; then \
	        cat $(ECO_DIR)/tests/eco_changes.log; \
	        echo "eco-changes-bad: $${case%:*} gave exit $$status, not $${case#*:}"; exit 1; \
	    fi; \
	    echo "eco-changes-bad: $${case%:*} fails as it must (exit $$status): $$(tail -n 1 $(ECO_DIR)/tests/eco_changes.log)"; \
	done

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------
include tools/eco.mk
