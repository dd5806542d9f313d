#!/usr/bin/env bash
# The workload run of the testbench on builds with other operand file sizes. The 2K symbol must fit one symbol
# period (20,318 cycles) at every size; 60% of it (12,190) is the requirement at 16 entries only. BUSY_LIMIT
# replaces the limit, to see the check fail.
set -euo pipefail
status=0
for entries in "$@"; do
    line=$(scripts/run_bench.sh "build/entries/e$entries" "$entries" workload) || { echo "$line"; status=1; continue; }
    busy=$(echo "$line" | sed -n 's/.*FIGURE busy_cycles_2k \([0-9]*\).*/\1/p')
    if [ -z "$busy" ]; then
        echo "entries $entries: no busy_cycles_2k figure"
        status=1
        continue
    fi
    limit=20318
    if [ "$entries" = 16 ]; then
        limit=12190
    fi
    limit=${BUSY_LIMIT:-$limit}
    if [ "$busy" -le "$limit" ]; then
        echo "entries $entries: busy_cycles_2k $busy, limit $limit: pass"
    else
        echo "entries $entries: busy_cycles_2k $busy, limit $limit: FAIL"
        status=1
    fi
done
exit $status
