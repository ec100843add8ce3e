# =============================================================================
# Makefile  Build, test, layout and sign-off of the range indexer
# =============================================================================

BUILD_DIR ?= build
SIGNOFF   ?= signoff
PYTHON    ?= python3
JOBS      ?= 8

.PHONY: all
all: ci

include flow/flow.mk
include flow/route.mk
include flow/checks.mk
include tb/tb.mk
include model/model.mk

# -----------------------------------------------------------------------------
# Sign-off configurations
# -----------------------------------------------------------------------------
SIGNOFF_LEVELS = lookup_bank range_indexer
FUNCTION_CHECKS = lock,design,bench,mutants

.PHONY: $(SIGNOFF_LEVELS:%=%-function) $(SIGNOFF_LEVELS:%=%-early)
$(SIGNOFF_LEVELS:%=%-function): %-function:
	$(SIGNOFF) run signoff/$*.toml --only $(FUNCTION_CHECKS) -j $(JOBS) \
	    --out $(BUILD_DIR)/signoff/$*.function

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
# README picture
# -----------------------------------------------------------------------------
# Generated from the bank's legal placement; needs ImageMagick.
.PHONY: readme-picture
readme-picture: $(BUILD_DIR)/lookup_bank/3_4_legal.png
	convert $< -resize 600x600 -colors 64 doc/images/lookup_bank_placed.png
