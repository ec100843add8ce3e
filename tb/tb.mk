# =============================================================================
# tb.mk  Testbench builds and runs
# =============================================================================

include tools/sim.mk

TB_BUILD   ?= build/tb
PYTHON     ?= python3
TB_TOP      = range_indexer_tb
TB_FILES    = tb/indexer_tb_pkg.sv tb/range_indexer_tb.sv
TB_THREADS ?= 3
TB_RTL      = $(wildcard rtl/macros/*.v rtl/common/*.sv rtl/bank/*.sv rtl/top/*.sv)
TB_BINARY   = $(TB_BUILD)/verilator/$(TB_TOP)

# The core clock period follows the speed grade, which the top Makefile
# gives as CORE_PERIOD_PS.
CORE_PERIOD_PS ?= 889
TB_PERIOD      := $(shell awk 'BEGIN { printf "%.3f", $(CORE_PERIOD_PS) / 1000 }')

# The bank's own bench, an extra bench of the bank's sign-off
BANK_TB_TOP    = lookup_bank_tb
BANK_TB_FILES  = tb/indexer_tb_pkg.sv tb/lookup_bank_tb.sv
BANK_TB_RTL    = $(wildcard rtl/macros/*.v rtl/common/*.sv rtl/bank/*.sv)
BANK_TB_BINARY = $(TB_BUILD)/verilator_bank/$(BANK_TB_TOP)

# Runs and their plusargs
TB_RUNS         = workload tables multiword credits updates core_reset mgmt_reset seed1 seed2 seed3
BANK_TB_RUNS    = bank1 bank2
tb_args         = $(if $(filter seed%,$(1)),+test=random +seed=$(patsubst seed%,%,$(1)),$(if \
                  $(filter bank%,$(1)),+test=bank +seed=$(patsubst bank%,%,$(1)),+test=$(1)))
tb_binary       = $(if $(filter bank%,$(1)),$(BANK_TB_BINARY),$(TB_BINARY))

XCHECK_TOP      = range_indexer_xcheck
XCHECK_FILES    = tb/indexer_tb_pkg.sv tb/xcheck.sv

.PHONY: tb tb-build tb-period-bad tb-reset-entry-bad tb-cases tb-cases-check tb-four-state tb-xcheck tb-xcheck-bad \
        $(TB_RUNS:%=tb-%) $(BANK_TB_RUNS:%=tb-%) $(TB_RUNS:%=tb-four-state-%)

# -----------------------------------------------------------------------------
# Verilator
# -----------------------------------------------------------------------------
tb-build: $(TB_BINARY) $(BANK_TB_BINARY)

$(TB_BINARY): $(TB_FILES) $(TB_RTL)
	@mkdir -p $(TB_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    --top-module $(TB_TOP) -Mdir $(TB_BUILD)/verilator -o $(TB_TOP) -j $(TB_THREADS) \
	    $(TB_FILES) $(TB_RTL) > $(TB_BUILD)/verilator.log 2>&1 \
	    || { tail -n 30 $(TB_BUILD)/verilator.log; exit 1; }

$(BANK_TB_BINARY): $(BANK_TB_FILES) $(BANK_TB_RTL)
	@mkdir -p $(TB_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    --top-module $(BANK_TB_TOP) -Mdir $(TB_BUILD)/verilator_bank -o $(BANK_TB_TOP) -j $(TB_THREADS) \
	    $(BANK_TB_FILES) $(BANK_TB_RTL) > $(TB_BUILD)/verilator_bank.log 2>&1 \
	    || { tail -n 30 $(TB_BUILD)/verilator_bank.log; exit 1; }

# One run in the shell: its log must end in BENCH PASS.
define tb_run
start=$$(date +%s%N); \
$(call tb_binary,$(1)) $(call tb_args,$(1)) +period_ns=$(TB_PERIOD) > $(TB_BUILD)/logs/$(1).log 2>&1; \
milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
grep -E "^(FIGURE|BENCH FAIL|note: crossing phases)" $(TB_BUILD)/logs/$(1).log; \
if [ "$$(grep -v "^- " $(TB_BUILD)/logs/$(1).log | tail -n 1)" = "BENCH PASS" ]; then \
    printf "%-12s pass  %6d ms\n" $(1) $$milliseconds; \
else \
    printf "%-12s FAIL  %6d ms  %s\n" $(1) $$milliseconds $(TB_BUILD)/logs/$(1).log; failed=1; \
fi
endef

$(TB_RUNS:%=tb-%): tb-%: $(TB_BINARY)
	@mkdir -p $(TB_BUILD)/logs
	@failed=0; $(call tb_run,$*); exit $$failed

$(BANK_TB_RUNS:%=tb-%): tb-%: $(BANK_TB_BINARY)
	@mkdir -p $(TB_BUILD)/logs
	@failed=0; $(call tb_run,$*); exit $$failed

# Every run, whatever the earlier ones gave
tb: $(TB_BINARY) $(BANK_TB_BINARY)
	@mkdir -p $(TB_BUILD)/logs
	@failed=0; $(foreach run,$(TB_RUNS) $(BANK_TB_RUNS),$(call tb_run,$(run));) exit $$failed

# The period check must fail when the generator makes the core clock 1 ps
# longer than +period_ns.
tb-period-bad: $(TB_BINARY)
	@mkdir -p $(TB_BUILD)/logs
	@$(TB_BINARY) +test=mgmt_reset +period_ns=$(TB_PERIOD) +clock_error_ps=1 > $(TB_BUILD)/logs/period_bad.log 2>&1; \
	grep "^BENCH" $(TB_BUILD)/logs/period_bad.log; \
	grep -q "^BENCH FAIL core_clk period measured as" $(TB_BUILD)/logs/period_bad.log

# The top's bench on a copy of the RTL listed in DIR/files.f
define tb_copy_build
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module $(TB_TOP) -Mdir $(1)/verilator -o $(TB_TOP) -j $(TB_THREADS) \
    $(TB_FILES) -f $(1)/files.f > $(1)/verilator.log 2>&1 \
    || { tail -n 30 $(1)/verilator.log; exit 1; }
endef

# The reset runs must fail on a copy of the RTL in which each reset is
# asserted asynchronously through its synchronizer and gates ev_ready,
# hit_valid and reg_ack, so that these fall between clock edges.
ENTRY_BAD        = $(TB_BUILD)/reset_entry_bad
ENTRY_BAD_FILES  = rtl/common/reset_sync.sv rtl/top/event_input.sv rtl/top/hit_output.sv rtl/top/reg_mgmt.sv
ENTRY_BAD_BINARY = $(ENTRY_BAD)/verilator/$(TB_TOP)

$(ENTRY_BAD)/files.f: $(TB_RTL)
	@mkdir -p $(ENTRY_BAD)
	sed -e 's/always_ff @(posedge clk) begin/always_ff @(posedge clk or negedge rst_in_n) begin/' \
	    -e 's/second <= first;/second <= first \& rst_in_n;/' rtl/common/reset_sync.sv > $(ENTRY_BAD)/reset_sync.sv
	sed 's/assign ev_ready = ready_q;/assign ev_ready = ready_q \& rst_n;/' rtl/top/event_input.sv > $(ENTRY_BAD)/event_input.sv
	sed 's/assign hit_valid = valid_q;/assign hit_valid = valid_q \& rst_n;/' rtl/top/hit_output.sv > $(ENTRY_BAD)/hit_output.sv
	sed 's/assign reg_ack = ack_q;/assign reg_ack = ack_q \& rst_n;/' rtl/top/reg_mgmt.sv > $(ENTRY_BAD)/reg_mgmt.sv
	grep -q 'negedge rst_in_n' $(ENTRY_BAD)/reset_sync.sv
	grep -q 'second <= first & rst_in_n;' $(ENTRY_BAD)/reset_sync.sv
	grep -q 'ready_q & rst_n;' $(ENTRY_BAD)/event_input.sv
	grep -q 'valid_q & rst_n;' $(ENTRY_BAD)/hit_output.sv
	grep -q 'ack_q & rst_n;' $(ENTRY_BAD)/reg_mgmt.sv
	@printf "%s\n" $(filter-out $(ENTRY_BAD_FILES),$(TB_RTL)) $(addprefix $(ENTRY_BAD)/,$(notdir $(ENTRY_BAD_FILES))) > $@

$(ENTRY_BAD_BINARY): $(ENTRY_BAD)/files.f $(TB_FILES)
	$(call tb_copy_build,$(ENTRY_BAD))

tb-reset-entry-bad: $(ENTRY_BAD_BINARY)
	@failed=0; for run in core_reset mgmt_reset; do \
	    $(ENTRY_BAD_BINARY) +test=$$run +period_ns=$(TB_PERIOD) > $(ENTRY_BAD)/$$run.log 2>&1; \
	    grep -m 3 "^BENCH FAIL" $(ENTRY_BAD)/$$run.log; \
	    grep -q "^BENCH FAIL .*changed between .*_clk edges" $(ENTRY_BAD)/$$run.log || failed=1; \
	    ! grep -q "^BENCH PASS" $(ENTRY_BAD)/$$run.log || failed=1; \
	done; exit $$failed

# The core reset run must fail on a copy of the RTL in which the top's bank
# requests reset high, so that every bank repeats the last register access
# made before the reset once it has initialized.
.PHONY: tb-reset-request-bad

REQUEST_BAD        = $(TB_BUILD)/reset_request_bad
REQUEST_BAD_BINARY = $(REQUEST_BAD)/verilator/$(TB_TOP)

$(REQUEST_BAD)/files.f: rtl/top/reg_core.sv $(TB_RTL)
	@mkdir -p $(REQUEST_BAD)
	sed "s/bus_req   <= '0;/bus_req   <= '1;/" $< > $(REQUEST_BAD)/reg_core.sv
	[ "$$(diff $< $(REQUEST_BAD)/reg_core.sv | grep -c '^>')" = 1 ]
	grep -q "bus_req   <= '1;" $(REQUEST_BAD)/reg_core.sv
	@printf "%s\n" $(filter-out $<,$(TB_RTL)) $(REQUEST_BAD)/reg_core.sv > $@

$(REQUEST_BAD_BINARY): $(REQUEST_BAD)/files.f $(TB_FILES)
	$(call tb_copy_build,$(REQUEST_BAD))

tb-reset-request-bad: $(REQUEST_BAD_BINARY)
	@$(REQUEST_BAD_BINARY) +test=core_reset +period_ns=$(TB_PERIOD) > $(REQUEST_BAD)/core_reset.log 2>&1; \
	grep -m 3 "^BENCH FAIL" $(REQUEST_BAD)/core_reset.log; \
	grep -q "^BENCH FAIL write of [0-9a-f]* completed before the core reset read back" $(REQUEST_BAD)/core_reset.log && \
	! grep -q "^BENCH PASS" $(REQUEST_BAD)/core_reset.log

# -----------------------------------------------------------------------------
# Four-state simulator
# -----------------------------------------------------------------------------
$(TB_BUILD)/files.f: $(TB_RTL) $(TB_FILES) $(XCHECK_FILES)
	@mkdir -p $(TB_BUILD)
	@printf "%s\n" $(TB_RTL) > $@

define tb_four_state_run
$(call four_state_sim,$(TB_BUILD)/files.f,$(TB_TOP),1,$(TB_FILES) $(call tb_args,$(1)) +period_ns=$(TB_PERIOD)) \
    > $(TB_BUILD)/four_state/$(1).log 2>&1; \
if [ "$$(tail -n 1 $(TB_BUILD)/four_state/$(1).log)" = "BENCH PASS" ]; then \
    printf "%-12s pass\n" $(1); \
else \
    printf "%-12s FAIL  %s\n" $(1) $(TB_BUILD)/four_state/$(1).log; failed=1; \
fi
endef

$(TB_RUNS:%=tb-four-state-%): tb-four-state-%: $(TB_BUILD)/files.f
	@mkdir -p $(TB_BUILD)/four_state
	@failed=0; $(call tb_four_state_run,$*); exit $$failed

tb-four-state: $(TB_BUILD)/files.f
	@mkdir -p $(TB_BUILD)/four_state
	@failed=0; $(foreach run,$(TB_RUNS),$(call tb_four_state_run,$(run));) exit $$failed

# No control output of the top is unknown after reset.
define xcheck_run
$(call four_state_sim,$(1),$(XCHECK_TOP),1,$(XCHECK_FILES) +period_ns=$(TB_PERIOD)) > $(2) 2>&1; \
status=$$?; tail -n 3 $(2); \
[ $$status -eq 0 ] && [ "$$(tail -n 1 $(2))" = "BENCH PASS" ]
endef

tb-xcheck: $(TB_BUILD)/files.f
	@mkdir -p $(TB_BUILD)/four_state
	$(call xcheck_run,$(TB_BUILD)/files.f,$(TB_BUILD)/four_state/xcheck.log)

# The same check on a copy of the RTL in which the lookup enable bit has lost
# its reset, so ev_ready is unknown from the end of initialization until
# CONTROL is written. This target must fail with ev_ready unknown.
XCHECK_BAD = $(TB_BUILD)/xcheck_bad

$(XCHECK_BAD)/files.f: rtl/top/reg_core.sv $(TB_RTL)
	@mkdir -p $(XCHECK_BAD)
	sed 's/lookup_enable <= 1.b0;/lookup_enable <= lookup_enable;/' $< > $(XCHECK_BAD)/reg_core.sv
	grep -q 'lookup_enable <= lookup_enable;' $(XCHECK_BAD)/reg_core.sv
	@printf "%s\n" $(filter-out $<,$(TB_RTL)) $(XCHECK_BAD)/reg_core.sv > $@

tb-xcheck-bad: $(XCHECK_BAD)/files.f
	$(call xcheck_run,$<,$(XCHECK_BAD)/xcheck.log)

# -----------------------------------------------------------------------------
# Directed cases
# -----------------------------------------------------------------------------
tb-cases:
	$(PYTHON) model/reference.py tests/cases

# The committed cases are the generator's output.
tb-cases-check:
	@mkdir -p $(TB_BUILD)/cases
	@$(PYTHON) model/reference.py $(TB_BUILD)/cases > /dev/null
	@for case in $(TB_BUILD)/cases/*.hex; do diff -q $$case tests/cases/$$(basename $$case) || exit 1; done
	@echo "cases up to date"
