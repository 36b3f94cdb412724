#!/bin/bash
# -----------------------------------------------------------------------------
# equiv_rtl.sh    RTL against a reference commit's RTL, by eqcheck
# -----------------------------------------------------------------------------

set -euo pipefail

# Reference commit, RTL file list, output folder and, where not the work tree,
# the folder that holds the RTL under test
reference=$1
files=$2
out=$(realpath -m "$3")
repo=$(pwd -P)
candidate=$(realpath "${4:-$repo}")
export CVF_THREADS=${CVF_THREADS:-4}
: "${PLATFORM_DIR:?equiv-rtl: PLATFORM_DIR is not set}"

if ! commit=$(git -C "$repo" rev-parse --verify --quiet "$reference^{commit}"); then
    echo "equiv-rtl: FAIL no commit $reference" >&2
    exit 5
fi

rm -rf "$out"
mkdir -p "$out/reference/tree" "$out/candidate"
git -C "$repo" archive "$commit" rtl | tar -x -C "$out/reference/tree"

declare -A root=([reference]=$out/reference/tree [candidate]=$candidate)

for side in reference candidate; do
    if [ ! -f "${root[$side]}/$files" ]; then
        echo "equiv-rtl: FAIL no $files in ${root[$side]}" >&2
        exit 5
    fi
done

echo "equiv-rtl: reference $commit, candidate $candidate, $files"

# -----------------------------------------------------------------------------
# Synthesis of both
# -----------------------------------------------------------------------------

# Both are synthesized by the project's script with the work tree's
# constraints, which steer only the mapping.
for side in reference candidate; do
    synth=$out/$side/synth
    mkdir -p "$synth"
    status=0
    (cd "${root[$side]}" && CVF_FILES=$files CVF_SDC=$repo/constraints/cvf_func.sdc CVF_OUT=$synth \
        gatesyn --run-record "$synth/run.json" "$repo/tools/synth.tcl") > "$out/$side/synth.log" 2>&1 \
        || status=$?
    if [ $status != 0 ] || [ ! -s "$synth/cvf.v" ]; then
        tail -n 20 "$out/$side/synth.log" >&2
        echo "equiv-rtl: FAIL synthesis of the $side RTL (exit $status)" >&2
        exit 5
    fi
done

# -----------------------------------------------------------------------------
# Proofs
# -----------------------------------------------------------------------------

# The job of equiv.sh is one-way: the netlist acts as the RTL does. Each
# netlist is therefore proved against both RTLs, and all four must pass.
status=0
for net in reference candidate; do
    for rtl in reference candidate; do
        cp "$out/$net/synth/cvf.v" "$out/$net/$rtl.v"
        log=$out/$net/equiv_$rtl.log
        proof=0
        (cd "${root[$rtl]}" && "$repo/tools/equiv.sh" "$out/$net" "$files" "$out/$net/$rtl.v") > "$log" 2>&1 \
            || proof=$?
        verdict=$(grep -h 'Verdict:' "$out/$net/equiv_$rtl/eqcheck.log" 2>/dev/null | sed 's/^.*Verdict: //') || true
        echo "    ${verdict:-no verdict}"

        # A pass and a difference are only what eqcheck itself reports as such.
        if { [ $proof = 0 ] && [[ $verdict != EQUIVALENT* ]]; } \
                || { [ $proof = 1 ] && [[ $verdict != NOT-EQUIVALENT* ]]; }; then
            proof=5
        fi
        case $proof in
            0) echo "equiv-rtl: PASS $net netlist against the $rtl RTL" ;;
            1) echo "equiv-rtl: FAIL $net netlist differs from the $rtl RTL (log $log)" ;;
            *) echo "equiv-rtl: FAIL no proof of the $net netlist against the $rtl RTL (exit $proof, log $log)" ;;
        esac
        if [ $proof = 1 ] || { [ $proof != 0 ] && [ $status = 0 ]; }; then
            status=$proof
        fi
    done
done

case $status in
    0) echo "equiv-rtl: PROVED the candidate RTL equals that of $commit ($files)" ;;
    1) echo "equiv-rtl: FAIL the candidate RTL differs from that of $commit ($files)" ;;
    *) echo "equiv-rtl: FAIL no proof against $commit ($files, exit $status)" ;;
esac
exit $status
