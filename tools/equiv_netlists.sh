#!/bin/bash
# -----------------------------------------------------------------------------
# equiv_netlists.sh    one netlist against another, by eqcheck
# -----------------------------------------------------------------------------

set -euo pipefail

# Work folder, reference netlist and changed netlist. Both take the cells of
# the kit and the fakerams; scan_en is held at 0 and scan_out leaves both.
work=$(realpath -m "$1")
golden=$(realpath "$2")
candidate=$(realpath "$3")
threads=${CVF_THREADS:-6}
lib_dir=$PLATFORM_DIR/lib/NLDM

for netlist in "$golden" "$candidate"; do
    if [ ! -f "$netlist" ]; then
        echo "equiv: no netlist $netlist" >&2
        exit 5
    fi
done

rm -rf "$work"
mkdir -p "$work/in"

libs=()
for vt in R L SL; do
    libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib")
    for group in INVBUF_${vt}VT_SS_nldm_220122 SIMPLE_${vt}VT_SS_nldm_211120 AO_${vt}VT_SS_nldm_211120 OA_${vt}VT_SS_nldm_211120; do
        gunzip -c "$lib_dir/asap7sc7p5t_$group.lib.gz" > "$work/in/$group.lib"
        libs+=("$work/in/$group.lib")
    done
done
libs+=("$lib_dir/fakeram_256x128.lib" "$lib_dir/fakeram_256x64.lib")

# scan_out becomes a wire in both copies, and cells without pins (taps) go.
for side in golden candidate; do
    eval netlist=\$$side
    sed -E -e '1,/\);/{/^\s*scan_out,\s*$/d; s/,\s*scan_out\);/);/}' \
           -e 's/^(\s*)output\s+(\[[0-9]+:0\]\s+)?scan_out;/\1wire \2scan_out;/' \
           -e '/^\s*\S+\s+\S+\s*\(\);\s*$/d' \
        "$netlist" > "$work/in/$side.v"
    if grep -qE '^\s*output\s.*\bscan_out;|^\s*scan_out,' "$work/in/$side.v" \
            || ! grep -qE '^\s*wire\s.*\bscan_out;' "$work/in/$side.v"; then
        echo "equiv: scan_out was not taken off the copy of $netlist" >&2
        exit 5
    fi
done

# -----------------------------------------------------------------------------
# Job
# -----------------------------------------------------------------------------

{
    echo "input_paths: ['in/golden.v', 'in/candidate.v']"
    echo "verilog_design1_top: 'cvf'"
    echo "verilog_design2_top: 'cvf'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'pclk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
    echo "threads: $threads"
    echo "budget_wall_s: 1800"
} > "$work/job.yaml"

# Only exit 0 is a proof; 2 (no answer) and the refusals fail as well.
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
    0) echo "equiv: PASS $candidate equals $golden" ;;
    1) echo "equiv: FAIL $candidate differs from $golden" ;;
    *) echo "equiv: FAIL no proof for $candidate against $golden (exit $status)" ;;
esac
exit $status
