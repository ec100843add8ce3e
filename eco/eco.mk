# =============================================================================
# eco.mk  Patched copy and checks of the ECO revision
# =============================================================================

# The base revision stays as it is. The ECO revision is a copy of its
# sources with every eco/*.patch applied in name order.
# The patched copy is the same for every grade and lies in build/eco/src,
# where the ECO design descriptions name it. Runs on it go to the grade's
# own folder.
ECO_BUILD       = $(BUILD_DIR)/eco
ECO_SRC_BUILD   = $(BUILD_ROOT)/eco
ECO_SRC         = $(ECO_SRC_BUILD)/src
ECO_SIGNOFF     = signoff/lookup_bank$(GRADE_SUFFIX)_eco.toml
ECO_PATCHES     = $(sort $(wildcard eco/*.patch))
ECO_COPY_DIRS   = rtl tb tests model
ECO_COPY_FILES := $(shell find $(ECO_COPY_DIRS) -type f ! -name '*.pyc' ! -path '*/__pycache__/*' | LC_ALL=C sort)

.PHONY: eco-rtl eco-lint eco-tb eco-tb-base eco-model eco-function

# -----------------------------------------------------------------------------
# Patched copy
# -----------------------------------------------------------------------------
# The stamp holds the hashes of every base file and patch, so the copy is
# made again when a content changes, whatever the dates.
$(ECO_SRC_BUILD)/src.stamp: FORCE
	@STAMP_SETTINGS='$(ECO_COPY_DIRS) $(ECO_PATCHES)' $(STAMP) $@ $(ECO_COPY_FILES) $(ECO_PATCHES)

# A patch must apply exactly, so one that has drifted from its base fails
# here rather than landing with fuzz. The copy is built beside the old one
# and swapped in whole, so a reader never sees it half patched.
$(ECO_SRC)/patched: $(ECO_SRC_BUILD)/src.stamp
	@echo "eco        copy and patch $(ECO_PATCHES)"
	@rm -rf $(ECO_SRC).new
	@mkdir -p $(ECO_SRC).new
	@cp --parents -p $(ECO_COPY_FILES) $(ECO_SRC).new
	@for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC).new -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -s -i $(CURDIR)/$$patch \
	        || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $(ECO_SRC).new/patched
	@rm -rf $(ECO_SRC)
	@mv $(ECO_SRC).new $(ECO_SRC)

eco-rtl: $(ECO_SRC)/patched

# -----------------------------------------------------------------------------
# Checks on the copy
# -----------------------------------------------------------------------------
# The latch warning is the kit's clock gate model, which the base lint
# shows as well.
eco-lint: eco-rtl
	cd $(ECO_SRC) && verilator --lint-only -Wno-LATCH --top-module lookup_bank \
	    rtl/macros/*.v rtl/common/*.sv rtl/bank/*.sv

# The copy's own testbench makefile, with its runs written to the ECO build
eco-tb: eco-rtl
	$(MAKE) -C $(ECO_SRC) -I $(CURDIR) -f tb/tb.mk CORE_PERIOD_PS=$(CORE_PERIOD_PS) TB_BUILD=$(abspath $(ECO_BUILD))/tb \
	    $(if $(ECO_TB_RUNS),$(ECO_TB_RUNS:%=tb-%),tb)

# The forced-cycle bench built on the base bank, whose lookups starve an
# update, must fail its bound check.
eco-tb-base: eco-rtl
	$(MAKE) -C $(ECO_SRC) -I $(CURDIR) -f tb/tb.mk CORE_PERIOD_PS=$(CORE_PERIOD_PS) TB_BUILD=$(abspath $(ECO_BUILD))/tb_base \
	    FORCED_TB_RTL="$(abspath $(wildcard rtl/macros/*.v rtl/common/*.sv rtl/bank/*.sv))" tb-forced-base

# The model runs start their verifiers by a relative path, so their folder
# is given relative to the copy.
eco-model: eco-rtl
	$(MAKE) -C $(ECO_SRC) -f model/model.mk BUILD_DIR=.. model

eco-function: eco-rtl
	$(SIGNOFF) run $(ECO_SIGNOFF) --only $(FUNCTION_CHECKS) -j $(JOBS) \
	    --out $(ECO_BUILD)/signoff_function
