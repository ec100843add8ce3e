# =============================================================================
# model.mk  Murphi protocol model checks
# =============================================================================

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

RUMUR         ?= rumur
MODEL_CC      ?= gcc
MODEL_CFLAGS  := -O2 -mcx16 -pthread
MODEL_THREADS := 2
MODEL_OUT     := $(or $(BUILD_DIR),build)/model

# Each run names its source, its expected status line and, for a run that
# must fail, the message of its counterexample.
MODEL_RUNS := hit_order bank_pipeline_eco bank_pipeline_base \
              bank_pipeline_watermark5

MODEL_STATUS_hit_order                := No error found.
MODEL_STATUS_bank_pipeline_eco        := No error found.
MODEL_STATUS_bank_pipeline_base       := 1 error(s) found.
MODEL_STATUS_bank_pipeline_watermark5 := 1 error(s) found.

MODEL_TRACE_bank_pipeline_base       := liveness property "every update completes" violated
MODEL_TRACE_bank_pipeline_watermark5 := hit FIFO overflow

# The base run lists every failing property, so that the starvation is
# shown to be its only failure.
MODEL_FLAGS_bank_pipeline_base := --max-errors 8

MODEL_KEEP := $(foreach run,$(MODEL_RUNS), \
                $(addprefix $(MODEL_OUT)/$(run).,c verifier log))

.PHONY: model
.SECONDARY: $(MODEL_KEEP)
model: $(MODEL_RUNS:%=$(MODEL_OUT)/%.pass)
	@cat $^

$(MODEL_OUT):
	mkdir -p $@

$(MODEL_OUT)/rumur.version: | $(MODEL_OUT)
	command -v $(RUMUR) > /dev/null || \
	  (apt-get update && apt-get install -y rumur)
	$(RUMUR) --version > $@

# -----------------------------------------------------------------------------
# Model sources and variants
# -----------------------------------------------------------------------------

$(MODEL_OUT)/hit_order.m: model/hit_order.m | $(MODEL_OUT)
	cp $< $@

$(MODEL_OUT)/bank_pipeline_eco.m: model/bank_pipeline.m | $(MODEL_OUT)
	cp $< $@

$(MODEL_OUT)/bank_pipeline_base.m: model/bank_pipeline.m | $(MODEL_OUT)
	sed 's/^\(  ECO_REVISION *:\).*/\1 false;/' $< > $@

$(MODEL_OUT)/bank_pipeline_watermark5.m: model/bank_pipeline.m | $(MODEL_OUT)
	sed 's/^\(  WATERMARK *:\).*/\1 5;/' $< > $@

# -----------------------------------------------------------------------------
# Verifiers and runs
# -----------------------------------------------------------------------------

$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m $(MODEL_OUT)/rumur.version
	$(RUMUR) --threads $(MODEL_THREADS) $(MODEL_FLAGS_$*) --output $@ $<

$(MODEL_OUT)/%.verifier: $(MODEL_OUT)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $<

# A run that finds an error exits non-zero, so its outcome is judged from the
# log.
$(MODEL_OUT)/%.log: $(MODEL_OUT)/%.verifier
	./$< > $@ 2>&1 || true

# The runs are chained to keep to two threads under make -j.
$(MODEL_OUT)/bank_pipeline_eco.c: | $(MODEL_OUT)/hit_order.pass
$(MODEL_OUT)/bank_pipeline_base.c: | $(MODEL_OUT)/bank_pipeline_eco.pass
$(MODEL_OUT)/bank_pipeline_watermark5.c: | $(MODEL_OUT)/bank_pipeline_base.pass

$(MODEL_OUT)/%.pass: $(MODEL_OUT)/%.log
	grep -qF -- '$(MODEL_STATUS_$*)' $<
	$(if $(MODEL_TRACE_$*),grep -qF -- '$(MODEL_TRACE_$*)' $<)
	printf '%-26s %s\n' $* "$$(grep -E 'states, .* rules fired' $< | tr -s ' \t' ' ')" > $@
