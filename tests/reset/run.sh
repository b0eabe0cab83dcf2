#!/usr/bin/env bash
# ============================================================================
# run.sh  Four-state reset checks of both levels in Icarus
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build="$root/build/reset"
here=tests/reset

fail() {
    echo "$*"
    echo "RESET CHECK FAIL"
    exit 1
}

# Tools and kit models
for tool in iverilog python3 timeout; do
    command -v "$tool" >/dev/null || fail "missing tool: $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

# The runtime must come from the same install as the compiler
vvp="$(dirname "$(command -v iverilog)")/vvp"
[ -x "$vvp" ] || fail "missing tool: $vvp"
iverilog -V 2>/dev/null | head -n 1

sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
    "$sram_dir/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$sram_dir/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
    "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$here/sg13g2_slgcp_1_model.v"
)
for model in "${models[@]}"; do
    [ -f "$model" ] || fail "missing model: $model"
done

# RTL lists of each level, in the order of their patterns
rtl_files() {
    python3 - "$1" <<'EOF'
import glob, json, sys
patterns = json.load(open(sys.argv[1]))["files"]
for pattern in patterns:
    files = sorted(glob.glob(pattern))
    if not files:
        sys.exit(f"{sys.argv[1]}: nothing matches {pattern}")
    print("\n".join(files))
EOF
}

top_rtl=$(rtl_files design.json) || fail "cannot read the RTL list of design.json"
part_rtl=$(rtl_files designs/garda_part.json) || fail "cannot read the RTL list of designs/garda_part.json"

mkdir -p "$build" || fail "cannot create $build"

# The bench is read first, so that its timescale carries over to the RTL,
# which has none.
status=0
run_bench() {
    local top=$1 bench=$2 rtl=$3
    local image="$build/$top.vvp"
    local log="$build/$top.log"

    # shellcheck disable=SC2086
    if ! iverilog -g2012 -DFUNCTIONAL -s "$top" -o "$image" "$bench" $rtl "${models[@]}" \
            >"$build/$top.build.log" 2>&1; then
        grep -v "sorry: constant selects" "$build/$top.build.log"
        echo "$top: build failed"
        status=1
        return
    fi

    timeout 120 "$vvp" -n "$image" >"$log" 2>&1
    local code=$?
    echo "$top"
    grep -v '\$finish called' "$log" | sed 's/^/    /'
    if [ "$code" -ne 0 ]; then
        echo "$top: vvp exited with $code"
        status=1
    elif ! grep -qx "RESULT PASS" "$log" || grep -q -e "RESULT FAIL" -e "^ERROR" -e "^FATAL" "$log"; then
        status=1
    fi
}

start=$SECONDS
run_bench reset_tb      "$here/reset_tb.sv"      "$top_rtl"
run_bench part_reset_tb "$here/part_reset_tb.sv" "$part_rtl"
echo "time: $((SECONDS - start)) s"

if [ "$status" -eq 0 ]; then
    echo "RESET CHECK PASS"
else
    echo "RESET CHECK FAIL"
fi
exit "$status"
