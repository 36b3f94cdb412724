#!/bin/bash
# -----------------------------------------------------------------------------
# equiv.sh    netlist against the RTL, by eqcheck
# -----------------------------------------------------------------------------

set -euo pipefail

# Build folder, RTL file list and, where not the synthesized one, the netlist
build=$(realpath "$1")
files=$2
netlist=$(realpath "${3:-$build/synth/cvf.v}")
threads=${CVF_THREADS:-6}
lib_dir=$PLATFORM_DIR/lib/NLDM

if [ ! -f "$netlist" ]; then
    echo "equiv: no netlist $netlist" >&2
    exit 5
fi

# eqcheck refuses paths through links and inputs in its own folder. A layout's
# netlist gets a folder of its own.
if [ "$netlist" = "$build/synth/cvf.v" ]; then
    work=$build/equiv
else
    work=$build/equiv_$(basename "$netlist" .v)
fi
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

sources=$(sed -e 's://.*::' -e 's:#.*::' "$files" | grep -v '/models/' | xargs)
lib_flags=$(printf -- '--lib %s ' "${libs[@]}")

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# Once the chains are stitched, scan_en is held at 0 and scan_out, which the
# RTL ties low, leaves both designs. Cells without pins (taps) go too.
scan=0
if grep -qE '^\s*SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+\s' "$netlist"; then
    scan=1
fi

ref_flags=()
if [ $scan = 1 ]; then
    ref_flags=(--remove-port scan_out)
    sed -E -e '1,/\);/{/^\s*scan_out,\s*$/d; s/,\s*scan_out\);/);/}' \
           -e 's/^(\s*)output\s+(\[[0-9]+:0\]\s+)?scan_out;/\1wire \2scan_out;/' \
           -e '/^\s*\S+\s+\S+\s*\(\);\s*$/d' \
        "$netlist" > "$work/in/net.v"
    if grep -qE '^\s*output\s.*\bscan_out;|^\s*scan_out,' "$work/in/net.v" \
            || ! grep -qE '^\s*wire\s.*\bscan_out;' "$work/in/net.v"; then
        echo "equiv: scan_out was not taken off the copy of $netlist" >&2
        exit 5
    fi
    echo "equiv: $netlist has scan flops; scan_en held at 0, scan_out removed"
else
    cp "$netlist" "$work/in/net.v"
fi

gatesyn ref --top cvf $lib_flags "${ref_flags[@]}" --threads "$threads" \
    -o "$work/in/ref.v" --findings "$work/in/ref.findings" $sources
cp -r "$build/synth/stages" "$work/in/st"

# -----------------------------------------------------------------------------
# Job
# -----------------------------------------------------------------------------

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'cvf'"
    echo "verilog_design2_top: 'cvf'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'pclk']"
    echo "control_rule: off"
    if [ $scan = 1 ]; then
        echo "constants: {scan_en: 0}"
    fi
    echo "hints: ['in/st']"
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
    0) echo "equiv: PASS $netlist equals the RTL" ;;
    1) echo "equiv: FAIL $netlist differs from the RTL" ;;
    *) echo "equiv: FAIL no proof for $netlist (exit $status)" ;;
esac
exit $status
