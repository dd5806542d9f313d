#!/usr/bin/env bash
# Scan shift simulation of a gate-level netlist through every chain
# Usage: scripts/scan_shift.sh NETLIST OUTDIR
set -euo pipefail

if [ $# -ne 2 ]; then
    echo "usage: $0 NETLIST OUTDIR"
    exit 2
fi
netlist=$1
out=$2
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"
out=$(cd "$out" && pwd)

fail() {
    echo "scan shift: $*: FAIL"
    exit 1
}

for tool in python3 yosys verilator; do
    command -v $tool > /dev/null || fail "$tool not found"
done
stdcell_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_libs=$(ls "$PDK_ROOT"/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_*_typ_1p20V_25C.lib 2> /dev/null || true)
[ -f "$stdcell_lib" ] || fail "no $stdcell_lib"
[ -n "$sram_libs" ] || fail "no SRAM Liberty files in the kit"
[ -f "$netlist" ] || fail "no $netlist"

netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")

# Chains from the netlist
python3 "$root/scripts/scan_shift_trace.py" "$netlist" "$out/chains.txt" > "$out/trace.log" 2>&1 \
    || { cat "$out/trace.log"; fail "chains not traced"; }

# Cell models from the Liberty functions. The clock gate has no function there and comes from
# tb/models; the SRAMs are empty shells, because scan shift never reads them.
models=$out/cells.v
models_stamp=$(cat "$0" "$stdcell_lib" $sram_libs | sha256sum | cut -d' ' -f1)
if [ "$(cat "$out/cells.stamp" 2> /dev/null)" != "$models_stamp" ]; then
    rm -f "$out/cells.stamp"
    yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $stdcell_lib; \
        $(for lib in $sram_libs; do echo "read_liberty -lib $lib;"; done) \
        setattr -mod -unset blackbox =RM_IHPSG13_*; write_verilog -noattr $models" > /dev/null 2>&1 || fail "cell models not written (see $out/cells.log)"
    echo "$models_stamp" > "$out/cells.stamp"
fi

# Simulator build, kept while its inputs are unchanged
sources=("$models" "$root/tb/models/sg13g2_slgcp_1.v" "$netlist" "$root/tb/gate/scan_shift_tb.sv")
build_stamp=$(cat "${sources[@]}" | sha256sum | cut -d' ' -f1)
start=$(date +%s)
if [ -x "$out/obj_dir/scan_shift" ] && [ "$(cat "$out/build.stamp" 2> /dev/null)" = "$build_stamp" ]; then
    echo "build kept" > "$out/build.log"
else
    rm -f "$out/build.stamp"
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --timescale 1ns/1ps \
        --x-initial unique --top-module scan_shift_tb -Mdir "$out/obj_dir" -o scan_shift \
        "${sources[@]}" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "simulator build failed"; }
    echo "$build_stamp" > "$out/build.stamp"
fi
built=$(date +%s)

# Shift a pattern of twice the longest chain and a margin through every chain
longest=$(awk '$1 == "chain" && $4 > n { n = $4 } END { print n + 0 }' "$out/chains.txt")
cycles=$((2 * longest + 128))
hclk_chains=$(awk '$1 == "chain" { mask[$2] = ($3 == "hclk"); if ($2 > top) top = $2 } \
    END { for (i = top; i >= 0; i--) printf "%d", mask[i]; print "" }' "$out/chains.txt")
rm -f "$out/shift.txt"
timeout 600 "$out/obj_dir/scan_shift" "+cycles=$cycles" "+hclk_chains=$hclk_chains" "+log=$out/shift.txt" \
    +verilator+rand+reset+2 +verilator+seed+7 > "$out/sim.log" 2>&1 || { tail -5 "$out/sim.log"; fail "simulation failed"; }
finished=$(date +%s)

head -1 "$out/trace.log"
status=0
python3 "$root/scripts/scan_shift_check.py" "$out/chains.txt" "$out/shift.txt" "$cycles" > "$out/result.txt" 2>&1 || status=1
cat "$out/result.txt"
echo "build $((built - start)) s, shift of $cycles cycles $((finished - built)) s"
exit "$status"
