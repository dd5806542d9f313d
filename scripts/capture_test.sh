#!/usr/bin/env bash
# Scan capture through the clock gates of a gate-level netlist
# Usage: scripts/capture_test.sh NETLIST OUTDIR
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
patterns=${CAPTURE_PATTERNS:-256}

fail() {
    echo "capture test: $*: FAIL"
    exit 1
}

for tool in python3 yosys verilator timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done
stdcell_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_libs=$(ls "$PDK_ROOT"/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_*_typ_1p20V_25C.lib 2> /dev/null || true)
[ -f "$stdcell_lib" ] || fail "no $stdcell_lib"
[ -n "$sram_libs" ] || fail "no SRAM Liberty files in the kit"
[ -f "$netlist" ] || fail "no $netlist"
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")

# Chains must be whole, since the load is a plain shift from scan_in
python3 "$root/scripts/scan_shift_trace.py" "$netlist" "$out/chains.txt" > "$out/trace.log" 2>&1 \
    || { cat "$out/trace.log"; fail "chains not traced"; }
head -1 "$out/trace.log"
broken=$(awk '($1 == "chain" && $6 != "-") || ($1 == "unchained" && $2 != 0)' "$out/chains.txt")
[ -z "$broken" ] || { cat "$out/trace.log"; fail "chains not whole"; }
longest=$(awk '$1 == "chain" && $4 > n { n = $4 } END { print n + 0 }' "$out/chains.txt")
[ "$longest" -gt 0 ] || fail "no chain traced"

# Gates, flops and their clock paths
python3 "$root/tests/capture/capture_probes.py" "$netlist" "$out/capture_probes.svh" "$out/registers.txt" \
    > "$out/probes.log" 2>&1 || { cat "$out/probes.log"; fail "probes not written"; }
cat "$out/probes.log"

# Cell models as for the scan shift simulation. The SRAMs are empty shells, so the read registers
# behind their gates see a constant D.
models=$out/cells.v
models_stamp=$(cat "$0" "$stdcell_lib" $sram_libs | sha256sum | cut -d' ' -f1)
if [ "$(cat "$out/cells.stamp" 2> /dev/null)" != "$models_stamp" ]; then
    rm -f "$out/cells.stamp"
    timeout 600 yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $stdcell_lib; \
        $(for lib in $sram_libs; do echo "read_liberty -lib $lib;"; done) \
        setattr -mod -unset blackbox =RM_IHPSG13_*; write_verilog -noattr $models" > /dev/null 2>&1 \
        || fail "cell models not written (see $out/cells.log)"
    echo "$models_stamp" > "$out/cells.stamp"
fi

# Simulator build, kept while its inputs are unchanged
sources=("$models" "$root/tb/models/sg13g2_slgcp_1.v" "$netlist" "$root/tests/capture/capture_tb.sv")
build_stamp=$(cat "${sources[@]}" "$out/capture_probes.svh" | sha256sum | cut -d' ' -f1)
start=$(date +%s)
if [ -x "$out/obj_dir/capture" ] && [ "$(cat "$out/build.stamp" 2> /dev/null)" = "$build_stamp" ]; then
    echo "build kept" > "$out/build.log"
else
    rm -f "$out/build.stamp"
    timeout 1800 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --timescale 1ns/1ps \
        --x-initial unique --top-module capture_tb -I"$out" -Mdir "$out/obj_dir" -o capture \
        "${sources[@]}" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "simulator build failed"; }
    echo "$build_stamp" > "$out/build.stamp"
fi
built=$(date +%s)

# Each pattern fills the longest chain, then one capture edge of clk
rm -f "$out/capture.txt"
timeout 600 "$out/obj_dir/capture" "+patterns=$patterns" "+shift_cycles=$longest" "+log=$out/capture.txt" \
    +verilator+rand+reset+2 +verilator+seed+7 > "$out/sim.log" 2>&1 \
    || { tail -5 "$out/sim.log"; fail "simulation failed"; }
finished=$(date +%s)

status=0
python3 "$root/tests/capture/capture_check.py" "$out/registers.txt" "$out/capture.txt" "$out/cases.txt" \
    > "$out/result.txt" 2>&1 || status=1
cat "$out/result.txt"
grep -q '^capture test: .*: \(PASS\|FAIL\)$' "$out/result.txt" || fail "no verdict from the check"
echo "build $((built - start)) s, $patterns loads of $longest cycles and their captures $((finished - built)) s"
exit "$status"
