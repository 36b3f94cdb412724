#!/bin/bash
# -----------------------------------------------------------------------------
# equiv.sh    synthesized netlist against the RTL, by eqcheck
# -----------------------------------------------------------------------------

set -euo pipefail

build=$(realpath "$1")
files=$2
lib_dir=$PLATFORM_DIR/lib/NLDM

# eqcheck refuses paths through links and inputs in its own folder.
work=$build/equiv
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

gatesyn ref --top cvf $lib_flags -o "$work/in/ref.v" --findings "$work/in/ref.findings" $sources
cp "$build/synth/cvf.v" "$work/in/net.v"
cp -r "$build/synth/stages" "$work/in/st"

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
    echo "hints: ['in/st']"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
    echo "budget_wall_s: 1800"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
