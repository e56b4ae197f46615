#!/usr/bin/env bash
# =============================================================================
# trial_synth.sh : trial synthesis cell counts for one H
# =============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

harmonics=${1:?usage: trial_synth.sh H}
out=build/trial/h$harmonics
mkdir -p "$out"

lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sources=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# Same front end and adder choice as the flow, mapped at the slow corner
cat > "$out/synth.ys" <<SCRIPT
read_liberty -lib $lib
read_liberty -lib $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_slang -G H=$harmonics --top yorktona_hme $sources
hierarchy -top yorktona_hme
synth -flatten -top yorktona_hme -run :fine
techmap -map +/choices/kogge-stone.v
synth -flatten -top yorktona_hme -run fine:
dfflibmap -liberty $lib
abc -liberty $lib -D 7520
opt_clean
stat -liberty $lib
SCRIPT

TMPDIR=/tmp yosys -q -l "$out/synth.log" "$out/synth.ys" >/dev/null
sed -n '/Number of cells/,$p' "$out/synth.log" | head -5 > "$out/cells.txt"
grep -E "Chip area|Number of cells" "$out/synth.log" | tail -2
