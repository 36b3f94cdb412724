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

for netlist in "$golden" "$candidate"; do
    if [ ! -f "$netlist" ]; then
        echo "equiv: no netlist $netlist" >&2
        exit 5
    fi
done

rm -rf "$work"
mkdir -p "$work/in"

source "$(dirname "$0")/equiv_common.sh"
equiv_libs "$work"

equiv_scan_copy "$golden" "$work/in/golden.v"
equiv_scan_copy "$candidate" "$work/in/candidate.v"

# -----------------------------------------------------------------------------
# Job
# -----------------------------------------------------------------------------

extra=("constants: {scan_en: 0}")
equiv_job "$work" <<'PATHS'
input_paths: ['in/golden.v', 'in/candidate.v']
PATHS

equiv_verdict "$work" "$candidate" "$golden" "$candidate against $golden"
