# -----------------------------------------------------------------------------
# equiv_common.sh    pieces shared by the eqcheck jobs, sourced
# -----------------------------------------------------------------------------

# equiv_libs WORK: the SS Liberty of every Vt and the fakerams, unpacked into
# WORK/in where gzipped, listed in the array libs
equiv_libs() {
    local lib_dir=$PLATFORM_DIR/lib/NLDM vt group
    libs=()
    for vt in R L SL; do
        libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib")
        for group in INVBUF_${vt}VT_SS_nldm_220122 SIMPLE_${vt}VT_SS_nldm_211120 AO_${vt}VT_SS_nldm_211120 OA_${vt}VT_SS_nldm_211120; do
            gunzip -c "$lib_dir/asap7sc7p5t_$group.lib.gz" > "$1/in/$group.lib"
            libs+=("$1/in/$group.lib")
        done
    done
    libs+=("$lib_dir/fakeram_256x128.lib" "$lib_dir/fakeram_256x64.lib")
}

# equiv_scan_copy NETLIST COPY: scan_out turned into a wire, since the RTL
# ties it low, and cells without pins (taps) dropped
equiv_scan_copy() {
    sed -E -e '1,/\);/{/^\s*scan_out,\s*$/d; s/,\s*scan_out\);/);/}' \
           -e 's/^(\s*)output\s+(\[[0-9]+:0\]\s+)?scan_out;/\1wire \2scan_out;/' \
           -e '/^\s*\S+\s+\S+\s*\(\);\s*$/d' \
        "$1" > "$2"
    if grep -qE '^\s*output\s.*\bscan_out;|^\s*scan_out,' "$2" \
            || ! grep -qE '^\s*wire\s.*\bscan_out;' "$2"; then
        echo "equiv: scan_out was not taken off the copy of $1" >&2
        exit 5
    fi
}

# equiv_job WORK: job.yaml from the input_paths lines on stdin, the libraries,
# the settings common to every job, and the extra lines in the array extra
equiv_job() {
    {
        cat
        echo "verilog_design1_top: 'cvf'"
        echo "verilog_design2_top: 'cvf'"
        echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
        echo "mode: replace"
        echo "golden_x: free"
        echo "coarse_cells: true"
        echo "clock: ['clk', 'pclk']"
        echo "control_rule: off"
        printf '%s\n' "${extra[@]}"
        echo "report_json: 'report.json'"
        echo "log_file: 'eqcheck.log'"
        echo "threads: $threads"
        echo "budget_wall_s: 1800"
    } > "$1/job.yaml"
}

# equiv_verdict WORK NETLIST REFERENCE UNPROVED: runs the job and exits with
# its status, UNPROVED naming what is left without a proof. Only exit 0 is a
# proof; 2 (no answer) and the refusals fail as well.
equiv_verdict() {
    local status=0
    cd "$1"
    eqcheck --config job.yaml || status=$?
    case $status in
        0) echo "equiv: PASS $2 equals $3" ;;
        1) echo "equiv: FAIL $2 differs from $3" ;;
        *) echo "equiv: FAIL no proof for $4 (exit $status)" ;;
    esac
    exit $status
}
