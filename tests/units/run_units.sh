#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_units.sh    build and run the port unit testbenches
# -----------------------------------------------------------------------------

set -u

repo=$(cd "$(dirname "$0")/../.." && pwd -P)
rtl=${RTL_DIR:-$repo/rtl}
build=${BUILD_DIR:-$repo/build/rtl_ports/units}
tests=$repo/tests/units
threads=${UNIT_THREADS:-2}
mkdir -p "$build"

common=(--binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style
        --x-assign unique --x-initial unique)

run_bench() {
    local name=$1 package=$2 unit=$3
    shift 3
    local out=$build/$name
    rm -rf "$out"
    if ! verilator "${common[@]}" -Mdir "$out" --top "tb_$unit" "$package" "$@" \
            "$tests/tb_$unit.sv" > "$out.build.log" 2>&1; then
        echo "FAIL $name (build, see $out.build.log)"
        return 1
    fi
    if "$out/Vtb_$unit" +verilator+rand+reset+2 +verilator+seed+${SEED:-1} > "$out.log" 2>&1 \
            && grep -qE '(^|[^0-9])0 errors$' "$out.log"; then
        echo "PASS $name: $(grep -m1 '^tb_' "$out.log")"
        return 0
    fi
    echo "FAIL $name (see $out.log)"
    grep -m5 -iE "error|assert" "$out.log"
    return 1
}

# Benches named on the command line, else all. RTL_DIR replaces rtl/ for the
# units under test (a modified copy), BUILD_DIR the output folder.
benches=("$@")
[ ${#benches[@]} -eq 0 ] && benches=(loader apb_regs out_pack sram sram_split)

status=0
for bench in "${benches[@]}"; do
    case $bench in
        loader)
            run_bench loader "$rtl/cvf_pkg.sv" cvf_loader \
                "$repo/rtl/models/ICGx1_ASAP7_75t_R.sv" "$repo/rtl/cvf_clock_gate.sv" \
                "$rtl/cvf_loader.sv" || status=1 ;;
        apb_regs)
            run_bench apb_regs "$rtl/cvf_pkg.sv" cvf_apb_regs \
                "$repo/rtl/cvf_sync.sv" "$repo/rtl/cvf_reset_sync.sv" \
                "$rtl/cvf_apb_regs.sv" || status=1 ;;
        out_pack)
            # One package copy per lane count
            for lanes in 2 3 4; do
                mkdir -p "$build/pkg_l$lanes"
                sed -E "s/(localparam int LANES *= *)[0-9]+;/\1$lanes;/" "$rtl/cvf_pkg.sv" \
                    > "$build/pkg_l$lanes/cvf_pkg.sv"
                run_bench "out_pack_l$lanes" "$build/pkg_l$lanes/cvf_pkg.sv" cvf_out_pack \
                    "$repo/rtl/models/ICGx1_ASAP7_75t_R.sv" "$repo/rtl/cvf_clock_gate.sv" \
                    "$rtl/cvf_out_pack.sv" || status=1
            done ;;
        sram)
            run_bench sram "$rtl/cvf_pkg.sv" sram \
                "$rtl/models/fakeram_256x128.sv" "$rtl/models/fakeram_256x64.sv" \
                "$repo/rtl/models/ICGx1_ASAP7_75t_R.sv" "$repo/rtl/cvf_clock_gate.sv" \
                "$rtl/cvf_bank_sram.sv" "$rtl/cvf_line_sram.sv" || status=1 ;;
        sram_split)
            run_bench sram_split "$rtl/cvf_pkg.sv" sram \
                "$rtl/models/fakeram_256x64.sv" \
                "$repo/rtl/models/ICGx1_ASAP7_75t_R.sv" "$repo/rtl/cvf_clock_gate.sv" \
                "$rtl/split/cvf_bank_sram.sv" "$rtl/cvf_line_sram.sv" || status=1 ;;
        *)
            echo "unknown bench $bench"
            status=1 ;;
    esac
done
exit $status
