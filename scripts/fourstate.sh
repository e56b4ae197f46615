#!/usr/bin/env bash
# ==============================================================================
# fourstate.sh - Icarus four-state run, no unknown output
# ==============================================================================

set -euo pipefail

netlist=""
odb=""
patch_file=""
out="build/checks/fourstate"

while [ $# -gt 0 ]; do
    case "$1" in
        --netlist) netlist="$2"; shift 2 ;;
        --odb)     odb="$2"; shift 2 ;;
        --patch)   patch_file="$2"; shift 2 ;;
        --out)     out="$2"; shift 2 ;;
        *)
            echo "usage: fourstate.sh [--netlist FILE | --odb FILE | --patch FILE] [--out DIR]" >&2
            exit 2 ;;
    esac
done

for tool in iverilog vvp python3; do
    command -v "$tool" > /dev/null || { echo "FOURSTATE FAIL $tool not found"; exit 1; }
done

# ------------------------------------------------------------------------------
# Kit models
# ------------------------------------------------------------------------------

kit="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref"
models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for model in "${models[@]}"; do
    [ -f "$model" ] || { echo "FOURSTATE FAIL missing kit model $model"; exit 1; }
done

# ------------------------------------------------------------------------------
# Design sources
# ------------------------------------------------------------------------------

rm -rf "$out"
mkdir -p "$out"

# A database is simulated through a netlist written here
if [ -n "$odb" ]; then
    [ -f "$odb" ] || { echo "FOURSTATE FAIL missing database $odb"; exit 1; }
    netlist="$out/netlist.v"
    printf 'read_db %s\nwrite_verilog %s\n' "$odb" "$netlist" > "$out/write_netlist.tcl"
    openroad -no_init -no_splash -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
        || { echo "FOURSTATE FAIL write_verilog from $odb"; exit 1; }
fi

if [ -n "$netlist" ]; then
    [ -f "$netlist" ] || { echo "FOURSTATE FAIL missing netlist $netlist"; exit 1; }
    sources=("$netlist")
    label="netlist $netlist"
else
    mapfile -t sources < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
    label="RTL"
    if [ -n "$patch_file" ]; then
        mkdir -p "$out/copy"
        cp --parents "${sources[@]}" "$out/copy/"
        patch -s -d "$out/copy" -p1 < "$patch_file" || { echo "FOURSTATE FAIL patch $patch_file does not apply"; exit 1; }
        sources=("${sources[@]/#/$out/copy/}")
        label="RTL with $patch_file"
    fi
fi

# ------------------------------------------------------------------------------
# Compile and run
# ------------------------------------------------------------------------------

# The kit's cell models carry specify blocks that Icarus only warns about
iverilog -g2012 -DFUNCTIONAL -s fourstate_tb -o "$out/fourstate.vvp" \
    tests/fourstate_tb.sv "${sources[@]}" "${models[@]}" > "$out/compile.log" 2>&1 \
    || { grep -v "sorry: ifnone" "$out/compile.log" | head -20; echo "FOURSTATE FAIL compile ($label)"; exit 1; }

status=0
timeout 600 vvp -n "$out/fourstate.vvp" > "$out/run.log" 2>&1 || status=$?
grep "^FOURSTATE" "$out/run.log" || true

if [ "$status" -ne 0 ]; then
    echo "FOURSTATE FAIL vvp exit $status ($label)"
    exit 1
fi
if ! tail -n 5 "$out/run.log" | grep -q "^FOURSTATE PASS" || grep -q "^FOURSTATE FAIL" "$out/run.log"; then
    echo "fourstate.sh: failed on $label, log in $out/run.log"
    exit 1
fi
echo "fourstate.sh: passed on $label"
