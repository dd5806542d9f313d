#!/usr/bin/env bash
# Builds the top-level testbench with Verilator and runs the named tests.
# Usage: scripts/run_bench.sh BUILD_DIR ENTRIES TEST [TEST ...]
# ENTRIES sets the operand file size of the build; a copy of the top with that default is compiled, and the bench
# is told the size so that it holds the busy-cycle figures of that build. DESIGN names the design file
# (default design.json). A TEST may carry plusargs after the test name in the same word, for example
# "timing +case=wideguard +pace_period=6 +pace_step=1"; the log is then named after the test, the case and the pace.
set -euo pipefail
out=$1
entries=$2
shift 2
mkdir -p "$out/logs"

# One run at a time in a build folder: two runs side by side (CI starts make entries-bad and make bench-cases-8
# together on the 8-entry build) would rewrite its copy of the top and its build under each other
exec 9> "$out/lock"
flock 9

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
files=$(python3 -c "import json; print(' '.join(json.load(open('${DESIGN:-design.json}'))['files']))")
top=$(printf '%s\n' $files | grep '/crozon_fep\.sv$')

# Operand file size of this build
top_copy=$out/crozon_fep.sv
sed -E "s/(parameter int OPERAND_ENTRIES = )[0-9]+/\1$entries/" "$top" > "$top_copy"
grep -q "OPERAND_ENTRIES = $entries\b" "$top_copy" || { echo "could not set OPERAND_ENTRIES"; exit 1; }
files=${files/$top/$top_copy}

# A build is kept while its sources are unchanged
stamp=$(cat $files tb/models/sg13g2_slgcp_1.v tb/crozon_fep_tb.sv "$0" | sha256sum | cut -d' ' -f1)
if [ -x "$out/obj_dir/bench" ] && [ "$(cat "$out/stamp" 2>/dev/null)" = "$stamp" ]; then
    echo "bench build in $out kept" > "$out/build.log"
else
rm -f "$out/stamp"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps +define+FUNCTIONAL \
    --top-module crozon_fep_tb -Mdir "$out/obj_dir" -o bench \
    $files tb/models/sg13g2_slgcp_1.v \
    "$sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    tb/crozon_fep_tb.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
echo "$stamp" > "$out/stamp"
fi

status=0
for run in "$@"; do
    read -r test plusargs <<< "$run"
    case_name=$(sed -n 's/.*+case=\([^ ]*\).*/\1/p' <<< "$plusargs")
    pace=$(sed -n 's/.*+pace_period=\([0-9]*\).*/\1/p' <<< "$plusargs")
    log=$out/logs/$test${case_name:+-$case_name}${pace:+-p$pace}.log
    "$out/obj_dir/bench" "+test=$test" "+operand_entries=$entries" "+period_ns=11.111" $plusargs > "$log" 2>&1 || true
    # Verilator's own report lines start with "- " and follow the bench's last line
    last=$(grep -v '^- ' "$log" | tail -1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        echo "PASS $run $(grep -h '^FIGURE' "$log" || true)"
    else
        echo "FAIL $run: $(grep -m1 'BENCH FAIL\|Error\|error' "$log" || tail -1 "$log")"
        status=1
    fi
done
exit $status
