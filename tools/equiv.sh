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

source "$(dirname "$0")/equiv_common.sh"
equiv_libs "$work"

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
    equiv_scan_copy "$netlist" "$work/in/net.v"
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

extra=()
if [ $scan = 1 ]; then
    extra+=("constants: {scan_en: 0}")
fi
extra+=("hints: ['in/st']")
equiv_job "$work" <<'PATHS'
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
PATHS

equiv_verdict "$work" "$netlist" "the RTL" "$netlist"
