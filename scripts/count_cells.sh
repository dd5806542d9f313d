#!/usr/bin/env bash
# Logic cells per unit, each unit synthesized alone on the slow-corner library, buffers and ties left out.
# Usage: scripts/count_cells.sh ENTRIES OUTDIR
set -euo pipefail
entries=$1
out=$2
mkdir -p "$out"

lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
units=${UNITS:-"fep_capture fep_symbuf fep_fft_seq fep_twiddle fep_pilot fep_outpass fep_deint fep_cellout fep_ahb fep_regs fep_mbist crozon_fep"}

count_unit() {
    local unit=$1
    local parameter=""
    case $unit in
        fep_fft_seq|crozon_fep) parameter="-G OPERAND_ENTRIES=$entries" ;;
    esac
    cat > "$out/$unit.ys" <<YOSYS
read_liberty -lib $lib
read_liberty -lib $sram/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib $sram/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib $sram/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_slang --ignore-assertions $parameter --top $unit $files
synth -top $unit
dfflibmap -liberty $lib
abc -liberty $lib -D 11111
opt_clean -purge
tee -q -o $out/$unit.stat stat -liberty $lib
YOSYS
    TMPDIR=/tmp yosys -q -l "$out/$unit.log" "$out/$unit.ys" >/dev/null
}

for unit in $units; do
    count_unit "$unit" &
    while [ "$(jobs -r | wc -l)" -ge 6 ]; do sleep 1; done
done
wait

for unit in $units; do
    python3 scripts/cell_table.py "$out/$unit.stat" "$unit"
done
