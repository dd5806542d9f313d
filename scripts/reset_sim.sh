#!/usr/bin/env bash
# Four-state reset simulation of a gate-level netlist in Icarus
# Usage: scripts/reset_sim.sh NETLIST OUTDIR
set -euo pipefail

if [ $# -ne 2 ]; then
    echo "usage: $0 NETLIST OUTDIR"
    exit 2
fi
netlist=$1
out=$2
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"

fail() {
    echo "reset sim: $*: FAIL"
    exit 1
}

for tool in iverilog vvp; do
    command -v $tool > /dev/null || fail "$tool not found"
done
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
    [ -f "$file" ] || fail "no $file"
done
[ -f "$netlist" ] || fail "no $netlist"

# Every macro that the netlist places, from the kit's models
sram_models=()
for macro in $(grep -oE '^\s*RM_IHPSG13_\w+' "$netlist" | sort -u); do
    [ -f "$srams/$macro.v" ] || fail "no model for $macro"
    sram_models+=("$srams/$macro.v")
done

# The kit's flops and latches switch Q in the same step as their clock, so a flop behind a
# deeper branch of the clock tree would take its neighbour's new value. A copy of the models
# gives Q a 50 ps delay.
models=$out/sg13g2_stdcell.v
sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #0.05 (\2, \3);/' "$cells/sg13g2_stdcell.v" > "$models"
delayed=$(grep -c 'buf #0.05 (Q' "$models" || true)
[ "$delayed" -gt 20 ] || fail "cell models not patched ($delayed outputs delayed)"

# Build and run
start=$(date +%s)
iverilog -g2012 -DFUNCTIONAL -s reset_tb -o "$out/reset.vvp" "$models" "$cells/sg13g2_udp.v" \
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "${sram_models[@]}" "$netlist" "$root/tb/gate/reset_tb.sv" \
    > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "iverilog failed"; }
built=$(date +%s)
timeout 900 vvp -n "$out/reset.vvp" > "$out/sim.log" 2>&1 || { tail -5 "$out/sim.log"; fail "simulation failed"; }
finished=$(date +%s)

grep -E '^(START|resets|checks)' "$out/sim.log" | sed 's/^START //' || true
grep -E '^(CONTROL|DATA) ' "$out/sim.log" | sed -E 's/^(CONTROL|DATA) //; s/^/  /' > "$out/result.txt" || true
cat "$out/result.txt"
echo "build $((built - start)) s, simulation $((finished - built)) s"

grep -q '^RESET SIM END' "$out/sim.log" || fail "simulation did not finish"
[ "$(grep -c '^CONTROL ' "$out/sim.log")" -eq 6 ] || fail "not every control output was reported"
if grep -q '^CONTROL .*FAIL$' "$out/sim.log"; then
    echo "reset sim: unknown control output: $(grep '^CONTROL .*FAIL$' "$out/sim.log" | awk '{ print $2 }' | paste -sd ' '): FAIL"
    exit 1
fi
echo "reset sim: every control output known after reset: PASS"
