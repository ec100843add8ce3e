# =============================================================================
# Makefile  Build, test, layout and sign-off of the range indexer
# =============================================================================

# -----------------------------------------------------------------------------
# Speed grades
# -----------------------------------------------------------------------------
# Each grade is the same design at its own core period, in ps. The 1.125 GHz
# grade builds in build/ and signs off with signoff/LEVEL.toml, every other
# grade in build/grade_NAME/ with signoff/LEVEL_NAME.toml.
GRADE        ?= 1125
GRADE_PERIODS = 1125:889 1250:800
CORE_PERIOD_PS := $(patsubst $(GRADE):%,%,$(filter $(GRADE):%,$(GRADE_PERIODS)))
ifeq ($(CORE_PERIOD_PS),)
$(error no speed grade $(GRADE); the grades are $(GRADE_PERIODS))
endif
BUILD_ROOT   ?= build
GRADE_SUFFIX  = $(if $(filter 1125,$(GRADE)),,_$(GRADE))
ifeq ($(GRADE_SUFFIX),)
BUILD_DIR    ?= $(BUILD_ROOT)
else
BUILD_DIR    := $(BUILD_ROOT)/grade_$(GRADE)
endif
SIGNOFF   ?= signoff
PYTHON    ?= python3
JOBS      ?= 8

.PHONY: all
all: ci

include flow/flow.mk
include flow/route.mk
include flow/checks.mk
include flow/flat.mk
include eco/layout.mk
include eco/top.mk
include flow/handoff.mk
include dft/dft.mk
include tb/tb.mk
include model/model.mk
include eco/eco.mk

# -----------------------------------------------------------------------------
# Sign-off configurations
# -----------------------------------------------------------------------------
SIGNOFF_LEVELS = lookup_bank range_indexer
FUNCTION_CHECKS = lock,design,bench,coverage,mutants

.PHONY: $(SIGNOFF_LEVELS:%=%-function) $(SIGNOFF_LEVELS:%=%-early) grade-bench
$(SIGNOFF_LEVELS:%=%-function): %-function:
	$(SIGNOFF) run signoff/$*$(GRADE_SUFFIX).toml --only $(FUNCTION_CHECKS) -j $(JOBS) \
	    --out $(BUILD_DIR)/signoff/$*.function

# The lock and design checks of a grade's configurations, and every bench
# run at the grade's period
grade-bench:
	@for level in $(SIGNOFF_LEVELS); do \
	    $(SIGNOFF) run signoff/$${level}$(GRADE_SUFFIX).toml --only lock,design,bench -j $(JOBS) \
	        --out $(BUILD_DIR)/signoff/$$level.bench || exit 1; \
	done

# -----------------------------------------------------------------------------
# Feed points
# -----------------------------------------------------------------------------
# The top's grid stage writes the bumps' feed points and the landings of its
# via stacks on the bank. The sign-off configurations hold copies of them.
FEED_POINTS = parts/lookup_bank:bank_sources parts/range_indexer:feed_points \
              parts/lookup_bank_eco:bank_sources parts/range_indexer_eco:feed_points
feed_point_source = "the top's power grid stage"

.PHONY: power-sources power-sources-check
power-sources power-sources-check: $(BUILD_DIR)/range_indexer/2_2_pdn.odb
	@for entry in $(FEED_POINTS); do \
	    $(PYTHON) scripts/power_sources.py $(if $(filter %-check,$@),--check) \
	        --points $(BUILD_DIR)/range_indexer/reports/$${entry#*:}.toml \
	        --config signoff/$${entry%%:*}.toml --source $(feed_point_source) || exit 1; \
	done

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# Every level from a clean checkout to GDS, the sign-off command on each and
# the project's own measurements. The layouts of every configuration are
# built first, one at a time. The sign-off runs then follow one another, the
# bank ahead of its top, whose levels check reads its verdict, while the
# measures run beside them, since both only read the layouts. Power by group
# reads the sign-off runs, so it runs last. A failing run or measure does
# not stop the others: the verdicts of all of them are printed with the
# run's time, and the target fails if any failed, as it does while a row
# stands in signoff/pending.
SIGNOFF_JOBS ?= 4

.PHONY: signoff signoff-inputs signoff-runs signoff-measures signoff-summary
# The command records its main figures in runs/signoff.csv, which is
# committed with the change that moved them.
SIGNOFF_ECO_LEVELS = lookup_bank_eco range_indexer_eco
SIGNOFF_TARGETS    = $(foreach level,$(SIGNOFF_LEVELS) $(SIGNOFF_ECO_LEVELS),$(level)-signoff $(level)-signoff-inputs)
.PHONY: $(SIGNOFF_TARGETS)

lookup_bank-signoff-inputs: lookup_bank-gds power-sources-check
range_indexer-signoff-inputs: range_indexer-gds lookup_bank-views power-sources-check
lookup_bank_eco-signoff-inputs: lookup_bank_eco-gds lookup_bank_eco-views power-sources-check
range_indexer_eco-signoff-inputs: range_indexer_eco-gds power-sources-check
$(SIGNOFF_LEVELS:%=%-signoff) $(SIGNOFF_ECO_LEVELS:%=%-signoff): %-signoff: %-signoff-inputs
	@mkdir -p $(BUILD_DIR)/signoff
	@echo "signoff    $(call grade_config,$(GRADE),$*)"
	@$(SIGNOFF) run signoff/$(call grade_config,$(GRADE),$*).toml -j $(SIGNOFF_JOBS) --record > $(BUILD_DIR)/signoff/$*.log 2>&1; \
	    echo $$? > $(BUILD_DIR)/signoff/$*.status; tail -n 1 $(BUILD_DIR)/signoff/$*.log

# The project's own measurements of what the command does not judge, the
# same at each grade and for both revisions
SIGNOFF_MEASURES = lookup_bank-figures range_indexer-figures \
                   lookup_bank-scan-flush range_indexer-scan-flush \
                   lookup_bank-clock-report range_indexer-clock-report \
                   flat-timing tb-xcheck handoff eco-measures
SIGNOFF_LAST     = power-groups
SIGNOFF_HANDOFF  = lookup_bank range_indexer lookup_bank_eco range_indexer_eco

# Configurations in the order they run, as GRADE:LEVEL. At each grade the
# bank goes before its top, and the ECO revision follows on the base bank's
# database.
SIGNOFF_RUNS = 1125:lookup_bank 1250:lookup_bank 1125:range_indexer 1250:range_indexer \
               1125:lookup_bank_eco 1250:lookup_bank_eco 1125:range_indexer_eco 1250:range_indexer_eco
SIGNOFF_GRADES = 1125 1250
SIGNOFF_CLOCK  = $(BUILD_ROOT)/signoff/start_time

# A grade's configuration carries its name before the revision's:
# lookup_bank_1250 and lookup_bank_1250_eco.
grade_dir = $(if $(filter 1125,$(1)),$(BUILD_ROOT),$(BUILD_ROOT)/grade_$(1))
grade_config = $(if $(filter 1125,$(1)),$(2),$(if $(filter %_eco,$(2)),$(2:%_eco=%)_$(1)_eco,$(2)_$(1)))

# $(call signoff_measure,GRADE,MEASURES)
define signoff_measure
mkdir -p $(call grade_dir,$(1))/signoff; \
for measure in $(2); do \
    echo "measure    $(1) $$measure"; \
    $(MAKE) --no-print-directory GRADE=$(1) HANDOFF_LEVELS="$(SIGNOFF_HANDOFF)" $$measure \
        > $(call grade_dir,$(1))/signoff/$$measure.log 2>&1; \
    echo $$? > $(call grade_dir,$(1))/signoff/$$measure.status; \
done;
endef

signoff:
	@mkdir -p $(BUILD_ROOT)/signoff && date +%s > $(SIGNOFF_CLOCK)
	@$(MAKE) --no-print-directory signoff-inputs
	@$(MAKE) --no-print-directory -j 2 signoff-runs signoff-measures
	@$(foreach grade,$(SIGNOFF_GRADES),$(call signoff_measure,$(grade),$(SIGNOFF_LAST)))
	@$(MAKE) --no-print-directory signoff-summary

signoff-inputs:
	@for run in $(SIGNOFF_RUNS); do \
	    $(MAKE) --no-print-directory GRADE=$${run%%:*} $${run#*:}-signoff-inputs || exit 1; \
	done

signoff-runs:
	@for run in $(SIGNOFF_RUNS); do \
	    $(MAKE) --no-print-directory GRADE=$${run%%:*} $${run#*:}-signoff || exit 1; \
	done

signoff-measures:
	@$(foreach grade,$(SIGNOFF_GRADES),$(call signoff_measure,$(grade),$(SIGNOFF_MEASURES)))

signoff-summary:
	@echo; $(foreach run,$(SIGNOFF_RUNS), \
	    dir=$(call grade_dir,$(firstword $(subst :, ,$(run))))/signoff; level=$(lastword $(subst :, ,$(run))); \
	    printf "%-28s %s\n" $(call grade_config,$(firstword $(subst :, ,$(run))),$(lastword $(subst :, ,$(run)))) "$$(tail -n 1 $$dir/$$level.log)"; \
	    [ "$$(cat $$dir/$$level.status)" = 0 ] || failed=1;) \
	$(foreach grade,$(SIGNOFF_GRADES), \
	for measure in $(SIGNOFF_MEASURES) $(SIGNOFF_LAST); do \
	    dir=$(call grade_dir,$(grade))/signoff; \
	    if [ "$$(cat $$dir/$$measure.status)" = 0 ]; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	    printf "%-28s %s, see %s.log\n" "$(grade) $$measure" $$verdict $$dir/$$measure; \
	done;) \
	[ -f $(SIGNOFF_CLOCK) ] && echo "make signoff took $$(( ($$(date +%s) - $$(cat $(SIGNOFF_CLOCK))) / 60 )) minutes"; \
	if [ -n "$${failed:-}" ]; then echo "make signoff: FAIL"; exit 1; fi; echo "make signoff: PASS"

# -----------------------------------------------------------------------------
# Power by group
# -----------------------------------------------------------------------------
# Clock network, registers, combinational cells and macros of each sign-off
# run of the grade, summed against the run's own total. The bad case must
# fail: the bank's run with its instance list cut short.
POWER_GROUP_LEVELS = lookup_bank range_indexer lookup_bank_eco range_indexer_eco
POWER_GROUP_BAD    = $(BUILD_DIR)/power_groups/bad

.PHONY: power-groups power-groups-bad
power-groups:
	@mkdir -p $(BUILD_DIR)/power_groups
	@$(foreach level,$(POWER_GROUP_LEVELS), \
	    $(PYTHON) scripts/power_groups.py build/signoff/$(call grade_config,$(GRADE),$(level)) \
	        > $(BUILD_DIR)/power_groups/$(level).txt || { cat $(BUILD_DIR)/power_groups/$(level).txt; exit 1; }; \
	    cat $(BUILD_DIR)/power_groups/$(level).txt;)

power-groups-bad:
	@rm -rf $(POWER_GROUP_BAD) && mkdir -p $(POWER_GROUP_BAD)/run/power
	@run=build/signoff/$(call grade_config,$(GRADE),lookup_bank); \
	    cp $$run/report.json $(POWER_GROUP_BAD)/run/ && cp $$run/power/clocks.log $(POWER_GROUP_BAD)/run/power/ && \
	    head -c 9000000 $$run/power/instances.tsv > $(POWER_GROUP_BAD)/run/power/instances.tsv
	@$(PYTHON) scripts/power_groups.py $(POWER_GROUP_BAD)/run \
	    --config signoff/$(call grade_config,$(GRADE),lookup_bank).toml > $(POWER_GROUP_BAD)/cut.log 2>&1; \
	    status=$$?; tail -n 1 $(POWER_GROUP_BAD)/cut.log; \
	    if [ $$status -ne 2 ]; then echo "power-groups-bad: the cut list gave exit $$status, not 2"; exit 1; fi; \
	    echo "power-groups-bad: the cut list fails as it must (exit 2)"

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
.PHONY: ci
ci:
	scripts/ci.sh

.PHONY: print-%
print-%:
	@echo $($*)

# -----------------------------------------------------------------------------
# README pictures
# -----------------------------------------------------------------------------
# Generated from the placed bank and both routed levels; needs ImageMagick.
README_PICTURES = lookup_bank/3_4_legal:lookup_bank_placed lookup_bank/6_final:lookup_bank_routed \
                  range_indexer/6_final:range_indexer_routed

.PHONY: readme-pictures
readme-pictures: $(foreach entry,$(README_PICTURES),$(BUILD_DIR)/$(firstword $(subst :, ,$(entry))).png)
	@for entry in $(README_PICTURES); do \
	    convert $(BUILD_DIR)/$${entry%%:*}.png -resize 800x800 -colors 64 doc/images/$${entry#*:}.png; \
	done
