#!/usr/bin/env bash
# ===================================================================
# equiv.sh
# Netlist proved against the RTL, scan held off
# ===================================================================

set -u

name=equiv
expect=equal
libs=()
while [ $# -gt 0 ]; do
    case $1 in
        --name)      name=$2;        shift 2 ;;
        --netlist)   netlist=$2;     shift 2 ;;
        --folder)    folder=$2;      shift 2 ;;
        --hints)     hints=$2;       shift 2 ;;
        --top)       top=$2;         shift 2 ;;
        --lanes)     lanes=$2;       shift 2 ;;
        --lib)       libs+=("$2");   shift 2 ;;
        --threads)   threads=$2;     shift 2 ;;
        --budget)    budget=$2;      shift 2 ;;
        --different) expect=different; shift ;;
        --)          shift; break ;;
        *)           break ;;
    esac
done
sources=("$@")

fail() { echo "$name: FAIL, $*"; exit 1; }

for option in netlist folder hints top lanes threads budget; do
    [ -n "${!option:-}" ] || fail "no --$option"
done
root=$(pwd -P)
for file in "$netlist" "${libs[@]}" "${sources[@]}"; do
    [ -f "$file" ] || fail "no file $file"
done
[ -f "$hints/hints.lec" ] || fail "no synthesis stages in $hints"
netlist=$(realpath "$netlist")
hints=$(realpath "$hints")
for index in "${!sources[@]}"; do
    sources[index]=$(realpath "${sources[index]}")
done

# The checker refuses a path through a symbolic link and inputs in its
# working folder, so it runs in the physical folder with inputs in in/.
mkdir -p "$folder/in" || fail "cannot make $folder"
cd "$folder" && cd "$(pwd -P)" || fail "cannot enter $folder"
rm -f in/* job.yaml report.json detail.log run.log

# -------------------------------------------------------------------
# Reference and netlist copy
# -------------------------------------------------------------------

lib_flags=()
liberty=()
for lib in "${libs[@]}"; do
    lib=$(realpath "$lib")
    lib_flags+=(--lib "$lib")
    liberty+=("'$lib'")
done

gatesyn ref --top "$top" -G "LANES=$lanes" "${lib_flags[@]}" --remove-port scan_out \
    --threads "$threads" --findings in/ref.findings -o in/ref.v "${sources[@]}" > ref.log 2>&1 \
    || fail "no reference, see $PWD/ref.log"

python3 "$root/scripts/strip_ports.py" "$netlist" in/net.v --top "$top" --port scan_out \
    || fail "cannot copy $netlist"

# -------------------------------------------------------------------
# Proof
# -------------------------------------------------------------------

sed -e "s|@TOP@|$top|g" \
    -e "s|@LIBERTY@|$(IFS=,; echo "${liberty[*]}" | sed 's/,/, /g')|" \
    -e "s|@HINTS@|$hints|" \
    -e "s|@BUDGET@|$budget|" \
    -e "s|@THREADS@|$threads|" \
    "$root/tools/equiv_job.yaml" > job.yaml

# The wall budget ends the search with exit 2. The outer time-out only
# catches a checker that stops answering.
start=$SECONDS
timeout $((budget + 600)) eqcheck --config job.yaml > run.log 2>&1
status=$?
seconds=$((SECONDS - start))
verdict=$(grep -o 'Verdict: .*' run.log | tail -1 | cut -c1-160)
echo "$name: $netlist, exit $status after $seconds s, ${verdict:-no verdict}"

case $expect/$status in
    equal/0)
        grep -q 'Verdict: EQUIVALENT (exit 0)' run.log || fail "exit 0 without a verdict"
        echo "$name: PASS, $netlist equal to the RTL with scan held off" ;;
    different/1)
        grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' run.log || fail "exit 1 without a verdict"
        echo "$name: PASS, the planted fault was found" ;;
    different/0) fail "the planted fault was proved equal" ;;
    */1)   fail "not equivalent, see $PWD/run.log" ;;
    */2)   fail "no answer within $budget s, see $PWD/run.log" ;;
    */124) fail "no answer after $((budget + 600)) s" ;;
    *)     fail "checker exit $status, see $PWD/run.log" ;;
esac
