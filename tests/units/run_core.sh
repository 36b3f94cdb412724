#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_core.sh    build and run the core testbench at each lane count
# -----------------------------------------------------------------------------

# Usage: run_core.sh [lanes ...]   (2 3 4 by default)
# OVERRIDE_DIR holds files that replace the same-named files of rtl/, and
# BUILD_DIR is the output folder.

set -u

repo=$(cd "$(dirname "$0")/../.." && pwd -P)
build=${BUILD_DIR:-$repo/build/rtl_core/units}
override=${OVERRIDE_DIR:-}
threads=${UNIT_THREADS:-3}
seed=${SEED:-1}
mkdir -p "$build"

sources() {
    sed -e 's://.*::' -e '/^\s*$/d' "$repo/rtl/files.f" "$repo/rtl/models.f" | while read -r file; do
        case $file in
            */cvf_pkg.sv) ;;
            *)
                if [ -n "$override" ] && [ -f "$override/$(basename "$file")" ]; then
                    echo "$override/$(basename "$file")"
                else
                    echo "$repo/$file"
                fi ;;
        esac
    done
}

status=0
lanes_list=("$@")
[ ${#lanes_list[@]} -eq 0 ] && lanes_list=(2 3 4)

for lanes in "${lanes_list[@]}"; do
    out=$build/l$lanes
    rm -rf "$out"
    mkdir -p "$out"
    sed -E "s/(localparam int LANES *= *)[0-9]+;/\1$lanes;/" "$repo/rtl/cvf_pkg.sv" > "$out/cvf_pkg.sv"
    if ! verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
            -Mdir "$out/obj" --top-module tb_cvf_core "$out/cvf_pkg.sv" $(sources) \
            "$repo/tests/units/tb_cvf_core.sv" > "$out/build.log" 2>&1; then
        echo "FAIL lanes $lanes (build, see $out/build.log)"
        status=1
        continue
    fi
    if "$out/obj/Vtb_cvf_core" +seed=$seed > "$out/run.log" 2>&1 \
            && grep -q "tb_cvf_core: LANES $lanes, [0-9]* beats, 0 errors" "$out/run.log"; then
        echo "PASS lanes $lanes: $(grep 'tb_cvf_core: LANES' "$out/run.log")"
    else
        echo "FAIL lanes $lanes (see $out/run.log)"
        grep -m5 -iE "error|assert|tb_cvf_core" "$out/run.log"
        status=1
    fi
done
exit $status
