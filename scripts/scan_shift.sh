#!/usr/bin/env bash
# ==============================================================================
# scan_shift.sh - Icarus scan shift through every chain
# ==============================================================================

set -euo pipefail

results="build/flow/results/ihp-sg13g2/yorktona_hme/base"
odb="$results/3_place.odb"
netlist=""
chains=""
out="build/checks/scan_shift"
chain_limit=400
list_status=0

while [ $# -gt 0 ]; do
    case "$1" in
        --odb)     odb="$2"; shift 2 ;;
        --netlist) netlist="$2"; shift 2 ;;
        --chains)  chains="$2"; shift 2 ;;
        --out)     out="$2"; shift 2 ;;
        *)
            echo "usage: scan_shift.sh [--odb FILE | --netlist FILE] [--chains FILE] [--out DIR]" >&2
            exit 2 ;;
    esac
done
chains="${chains:-$(dirname "$odb")/scan_chains.txt}"

fail() {
    echo "SCAN FAIL $*"
    exit 1
}

for tool in iverilog vvp openroad awk; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f "$chains" ] || fail "missing chain list $chains"

rm -rf "$out"
mkdir -p "$out"

# ------------------------------------------------------------------------------
# Chain list
# ------------------------------------------------------------------------------

# Header lines read 'chain INDEX CLOCK LENGTH scan_in[INDEX] scan_out[INDEX]',
# each followed by its flops, one to a line
awk -v limit="$chain_limit" -v table="$out/chains.txt" '
    function close_chain() {
        if (index_now != "" && flops != length_now) {
            printf "SCAN FAIL chain %s lists %d flops under length %d\n", index_now, flops, length_now
            bad++
        }
    }
    /^#/ || /^[[:space:]]*$/ { next }
    $1 == "chain" {
        close_chain()
        if (NF != 6 || $2 !~ /^[0-9]+$/ || $4 !~ /^[0-9]+$/ || ($3 != "clk" && $3 != "afe_clk") \
            || $5 != "scan_in[" $2 "]" || $6 != "scan_out[" $2 "]") {
            printf "SCAN FAIL unparsed line %d: %s\n", NR, $0
            bad++
            index_now = ""
            next
        }
        if ($2 in seen) {
            printf "SCAN FAIL chain %s listed twice\n", $2
            bad++
        }
        seen[$2] = 1
        if ($4 + 0 > limit) {
            printf "SCAN FAIL chain %s has %d flops, over %d\n", $2, $4, limit
            bad++
        }
        index_now = $2
        length_now = $4 + 0
        flops = 0
        print $2, ($3 == "afe_clk") ? 1 : 0, $4 > table
        next
    }
    NF == 1 && index_now != "" { flops++; next }
    {
        printf "SCAN FAIL unparsed line %d: %s\n", NR, $0
        bad++
    }
    END {
        close_chain()
        exit bad > 0
    }
' "$chains" || list_status=$?
[ -s "$out/chains.txt" ] || fail "no chain in $chains"

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# Icarus runs the kit's flops without delay, so a flop whose clock passes more
# buffers than its neighbour's may take the neighbour's new value, which shows
# as a shorter chain. The simulation therefore reads a copy of the netlist
# with 0.1 ns from clock to Q on every flop (q_delay.py); the chain and
# full-scan checks below read the netlist itself.
if [ -z "$netlist" ]; then
    [ -f "$odb" ] || fail "missing database $odb"
    netlist="$out/netlist.v"
    printf 'read_db %s\nwrite_verilog %s\n' "$odb" "$netlist" > "$out/write_netlist.tcl"
    openroad -no_init -no_splash -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
        || fail "write_verilog from $odb, log in $out/write_netlist.log"
fi
[ -f "$netlist" ] || fail "missing netlist $netlist"

# Every scan output of the netlist must close a listed chain
width=$(grep -oE 'output[[:space:]]+\[[0-9]+:0\][[:space:]]+scan_out' "$netlist" | grep -oE '[0-9]+' | head -n 1 || true)
[ -n "$width" ] || fail "no scan_out port in $netlist"
missing=""
for ((chain = 0; chain <= width; chain++)); do
    awk -v chain="$chain" '$1 == chain { found = 1 } END { exit !found }' "$out/chains.txt" || missing="$missing $chain"
done
[ -z "$missing" ] || fail "scan_out bits in no chain:$missing"
extra=$(awk -v width="$width" '$1 > width { printf " %s", $1 }' "$out/chains.txt")
[ -z "$extra" ] || fail "chains beyond scan_out[$width]:$extra"

# Full scan: every flop of the netlist sits in a listed chain
flops=$(grep -cE '^[[:space:]]*sg13g2_s?df[a-z]*_[0-9]+[[:space:]]' "$netlist" || true)
listed=$(awk '{ total += $3 } END { print total + 0 }' "$out/chains.txt")
if [ "$flops" -ne "$listed" ]; then
    echo "SCAN FAIL $flops flops in the netlist, $listed in the chains"
    list_status=1
fi

# ------------------------------------------------------------------------------
# Shift simulation
# ------------------------------------------------------------------------------

kit="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref"
models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

python3 scripts/q_delay.py "$netlist" "$out/netlist_q.v" > "$out/q_delay.log" 2>&1 \
    || { cat "$out/q_delay.log"; fail "clock-to-Q copy of $netlist"; }

iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$out/scan_shift.vvp" \
    tests/scan_shift_tb.sv "$out/netlist_q.v" "${models[@]}" > "$out/compile.log" 2>&1 \
    || { grep -v "sorry: ifnone" "$out/compile.log" | head -20; fail "compile"; }

status=0
timeout 900 vvp -n "$out/scan_shift.vvp" +chains="$out/chains.txt" > "$out/run.log" 2>&1 || status=$?
grep "^SCAN" "$out/run.log" || true
[ "$status" -eq 0 ] || fail "vvp exit $status"
grep -q "^SCAN FAIL" "$out/run.log" && fail "on $netlist, log in $out/run.log"
tail -n 5 "$out/run.log" | grep -q "^SCAN PASS" || fail "no verdict in $out/run.log"
[ "$list_status" -eq 0 ] || fail "chain list $chains"
echo "scan_shift.sh: passed on $netlist with $chains"
