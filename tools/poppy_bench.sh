#!/usr/bin/env bash
# ===================================================================
# poppy_bench.sh
# Top-level testbench runs in the four-state simulator
# ===================================================================

# Usage: tools/poppy_bench.sh [BUILD] [TEST ...]
# Runs from the repository root; every test of design.json by default.

set -u

build=${1:-build/poppy_bench}
shift || true
mkdir -p "$build"

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
list=$build/bench.f
{
    echo "-DFUNCTIONAL"
    echo "-DUNIT_DELAY="
    python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"]))'
    echo "tb/sky130_sram_2kbyte_1rw1r_32x512_8.v"
    python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["bench"]["files"]))'
    echo "-v $cells/primitives.v"
    echo "-v $cells/sky130_fd_sc_hd.v"
} > "$list"

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
    mapfile -t tests < <(python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(p.split("=", 1)[1] for p in d["bench"]["plusargs"]))')
fi

failed=0
for test in "${tests[@]}"; do
    log=$build/$test.log
    poppy sim -f "$list" --top gwyniad_avtp_tb --threads 1 --cache "$build/cache" \
        +test="$test" +period_ns=9.259 > "$log" 2>&1
    last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
        echo "$test: pass"
    else
        echo "$test: FAIL (see $log)"
        failed=$((failed + 1))
    fi
done
exit $((failed > 0))
