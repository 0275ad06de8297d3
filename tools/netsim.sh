#!/usr/bin/env bash
# ===================================================================
# netsim.sh
# Gate-level testbench run in four states
# ===================================================================

set -u

expect=pass
seed=1
limit=900
threads=4
defines=()
evidence=()
plusargs=
while [ $# -gt 0 ]; do
    case $1 in
        --name)     name=$2;          shift 2 ;;
        --prefix)   prefix=$2;        shift 2 ;;
        --top)      top=$2;           shift 2 ;;
        --folder)   folder=$2;        shift 2 ;;
        --seed)     seed=$2;          shift 2 ;;
        --timeout)  limit=$2;         shift 2 ;;
        --threads)  threads=$2;       shift 2 ;;
        --define)   defines+=("$2");  shift 2 ;;
        --plusargs) plusargs=$2;      shift 2 ;;
        --fail)     expect=fail;      evidence+=("$2"); shift 2 ;;
        --)         shift; break ;;
        *)          break ;;
    esac
done

name=${name:-simulation}
fail() { echo "$name: FAIL, $*"; exit 1; }
for option in top folder; do
    [ -n "${!option:-}" ] || fail "no --$option"
done
prefix=${prefix:-$name}

for file in "$@" $plusargs; do
    [ -f "$file" ] || fail "no file $file"
done
mkdir -p "$folder" || fail "cannot make $folder"

# -------------------------------------------------------------------
# Option file
# -------------------------------------------------------------------

# Specify blocks are left out, so the cells run as zero-delay logic and
# only the flops keep the unit delay that the defines give.
{
    echo "-nospecify"
    for define in "${defines[@]}"; do echo "+define+$define"; done
    for file in "$@"; do realpath "$file"; done
    [ -n "$plusargs" ] && cat "$plusargs"
} > "$folder/files.f"

# -------------------------------------------------------------------
# Run
# -------------------------------------------------------------------

start=$SECONDS
timeout "$limit" poppy sim -f "$folder/files.f" --top "$top" --seed "$seed" \
    --threads "$threads" --build-threads "$threads" > "$folder/sim.log" 2>&1
status=$?
seconds=$((SECONDS - start))

grep -E "^($prefix|ERROR)" "$folder/sim.log" | tail -40
echo "$name: simulator exit $status after $seconds s, log $folder/sim.log"

# A pass needs the testbench's own PASS line. A detected fault needs its
# FAIL line and the expected evidence from a run that ended normally.
case $expect/$status in
    pass/0)
        grep -q "^$prefix: PASS" "$folder/sim.log" || fail "the testbench gave no PASS line"
        echo "$name: PASS" ;;
    fail/1)
        grep -q "$prefix: FAIL" "$folder/sim.log" || fail "the run ended without the testbench's verdict"
        for line in "${evidence[@]}"; do
            grep -Eq "$line" "$folder/sim.log" || fail "the testbench failed, but without: $line"
        done
        echo "$name: PASS, the testbench failed on the planted fault" ;;
    fail/0)  fail "the testbench passed the planted fault" ;;
    */124)   fail "no end within $limit s" ;;
    */1)     grep -q "$prefix: FAIL" "$folder/sim.log" && fail "see $folder/sim.log"
             fail "simulator exit 1 without the testbench's verdict" ;;
    *)       fail "simulator exit $status" ;;
esac
