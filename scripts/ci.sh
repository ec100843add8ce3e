#!/usr/bin/env bash
# =============================================================================
# ci.sh  Checks of every landing, with a pass and fail count
# =============================================================================
set -u
cd "$(dirname "$0")/.."

BUILD_DIR=${BUILD_DIR:-build}
LOGS=$BUILD_DIR/ci
JOBS=${CI_JOBS:-8}
mkdir -p "$LOGS"

passed=0
failed=0
failures=()

# One step: a name and a command, logged to its own file
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$LOGS/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  $((SECONDS - start)) s"
        tail -n 25 "$LOGS/$name.log" | sed 's/^/      /'
    fi
}

# -----------------------------------------------------------------------------
# Tools
# -----------------------------------------------------------------------------
missing=()
for tool in signoff verilator openroad make python3; do
    command -v "$tool" > /dev/null || missing+=("$tool")
done
for variable in SYNTH_TOOL LAYOUT_TOOL EQUIV_TOOL; do
    tool=$(make -s --no-print-directory print-$variable 2>/dev/null)
    [ -n "$tool" ] && ! command -v "$tool" > /dev/null && missing+=("$tool")
done
if [ ${#missing[@]} -gt 0 ]; then
    echo "missing tools: ${missing[*]}"
    echo "0 passed, 1 failed"
    exit 1
fi

# -----------------------------------------------------------------------------
# Bank layout through global placement
# -----------------------------------------------------------------------------
# The layout runs beside the function checks, which take the other cores.
# The top's synthesis needs the bank's abstract, which CI takes from the
# bank's clock tree stage rather than from its routed layout.
(
    step bank_place        make lookup_bank-place TOOL_THREADS=$JOBS
    step bank_equivalence  make lookup_bank-equiv TOOL_THREADS=$JOBS
    step bank_floorplan    make lookup_bank-check-floorplan
    step bank_early        signoff run signoff/lookup_bank.toml -j 4 \
                               --early "$BUILD_DIR/lookup_bank/3_3_place.def" \
                               --out "$BUILD_DIR/signoff/lookup_bank.early"
    step top_synthesis     make range_indexer-synth TOOL_THREADS=$JOBS VIEW_STAGE=4_1_cts
    step top_early         signoff run signoff/range_indexer.toml -j 4 \
                               --early "$BUILD_DIR/range_indexer/1_synth.v" \
                               --out "$BUILD_DIR/signoff/range_indexer.early"
    step grade_bank_place  make GRADE=1250 lookup_bank-place TOOL_THREADS=$JOBS
    step grade_bank_early  signoff run signoff/lookup_bank_1250.toml -j 4 \
                               --early "$BUILD_DIR/grade_1250/lookup_bank/3_3_place.def" \
                               --out "$BUILD_DIR/signoff/lookup_bank_1250.early"
    step grade_top_synthesis make GRADE=1250 range_indexer-synth TOOL_THREADS=$JOBS VIEW_STAGE=4_1_cts
    step grade_top_early   signoff run signoff/range_indexer_1250.toml -j 4 \
                               --early "$BUILD_DIR/grade_1250/range_indexer/1_synth.v" \
                               --out "$BUILD_DIR/signoff/range_indexer_1250.early"
    echo "$passed $failed ${failures[*]:-}" > "$LOGS/layout.count"
) &
layout=$!

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------
step top_function   make range_indexer-function JOBS=6
step bank_function  make lookup_bank-function JOBS=6
step grade_bench    make GRADE=1250 grade-bench JOBS=6
step reset_request  make tb-reset-request-bad TB_THREADS=6

wait $layout
read -r layout_passed layout_failed layout_failures < "$LOGS/layout.count"
passed=$((passed + layout_passed))
failed=$((failed + layout_failed))

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
[ $failed -gt 0 ] && echo "failed: ${failures[*]:-} ${layout_failures:-}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
