#!/usr/bin/env bash
# Proofs that three mutants of the FFT sequencer change no output, at the built size of 16 operand entries.
# Usage from the project root: tests/mutants/fft_seq_equiv.sh [--bad] [WORK_DIR]
# With --bad, each proof runs on a sequencer changed so that it must fail.
set -euo pipefail

bad=0
if [ "${1:-}" = "--bad" ]; then
    bad=1
    shift
fi
work=${1:-build/mutants/fft_seq_equiv}
rtl=rtl
here=$(dirname "$0")
mkdir -p "$work"
work=$(cd "$work" && pwd)

# Edits a copy, and fails when the pattern no longer matches the sequencer
edit() {
    local file=$1
    local expression=$2
    local before
    before=$(md5sum < "$file")
    sed -i -e "$expression" "$file"
    if [ "$(md5sum < "$file")" = "$before" ]; then
        echo "FAIL: edit '$expression' matched nothing in $file"
        exit 1
    fi
}

# Sequencer under proof, without its own assertions and its last line
sequencer="$work/sequencer.sv"
sed -e '/^ *assert property/d' "$rtl/fep_fft_seq.sv" > "$sequencer"
tail -1 "$sequencer" | grep -qx 'endmodule'
sed -i '$d' "$sequencer"

# The mutants change record_free, which only the booking check reads, and that check only first_go
[ "$(grep -c 'record_free' "$sequencer")" = 3 ] || { echo "FAIL: record_free has other readers"; exit 1; }
[ "$(grep -c 'first_book_ok' "$sequencer")" = 3 ] || { echo "FAIL: first_book_ok has other readers"; exit 1; }

status=0

# Mutants 96 and 109: 'record_active_q[0]' stuck at 0 and '!record_active_q[1]' stuck at 1 in record_free, so a
# trigger always finds a free record. A mutant then differs only when a trigger would issue with both records
# active, and PDR proves that this never happens after reset. Registers without reset start free, and those of the
# cone with one reset to zero, so a start of zeros is covered. To keep the state small we cut loose the operand
# readiness, the twiddle queue fill, the twiddle set check and the end of the first-stage stream: each becomes a
# free input in every cycle, which covers every value the real logic can give. The operand file, butterfly and
# multipliers are left out as black boxes with free outputs.
records="$work/records"
rm -rf "$records"
mkdir -p "$records"
cp "$sequencer" "$records/sequencer.sv"
checked="$records/sequencer.sv"
if [ $bad = 1 ]; then
    # Bad input: records never retire
    edit "$checked" "s/record_active_q\[record\] <= 1'b0;/record_active_q[record] <= 1'b1;/"
fi
edit "$checked" 's/^\( *\)logic        running;$/&\n\1(* anyseq *) logic proof_first_open;\n\1(* anyseq *) logic proof_first_end;\n\1(* anyseq *) logic proof_operands_ready;\n\1(* anyseq *) logic proof_twiddles_ready;\n\1(* anyseq *) logic proof_sets_ready;/'
edit "$checked" "s/if (first_done_q \&\& (record_active_q == 2'b00)) begin/if (proof_first_end \&\& (record_active_q == 2'b00)) begin/"
edit "$checked" '/^ *(!use_sets_q || (set_state_q\[first_set\] == SET_VALID) ||$/{N;s/(!use_sets_q || (set_state_q\[first_set\] == SET_VALID) ||\n *(set_state_q\[first_set\] == SET_ISSUED)));/proof_sets_ready);/}'
edit "$checked" 's/first_go = running \&\& !first_done_q \&\& !final_go \&\& first_operands_ready \&\& first_book_ok \&\&/first_go = running \&\& proof_first_open \&\& !final_go \&\& proof_operands_ready \&\& first_book_ok \&\&/'
edit "$checked" 's/^\( *\)(!first_r4_q || (first_twiddles_ready \&\& first_rhythm_ok));$/\1(!first_r4_q || (proof_twiddles_ready \&\& first_rhythm_ok));/'
cat >> "$checked" <<'CHECKS'

    // Proof checks, from the first reset on
    logic proof_reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            proof_reset_seen <= 1'b1;
        end
    end

    always_comb begin
        if (!proof_reset_seen) begin
            assume (!rst_n);
        end
    end

    // First-stage issue as both mutants compute it
    logic proof_first_go_free;

    assign proof_first_go_free = running && proof_first_open && !final_go && proof_operands_ready &&
        (!first_trigger || (((booked_q & book_window) == 16'd0) && proof_sets_ready)) &&
        (!first_r4_q || (proof_twiddles_ready && first_rhythm_ok));

    always_comb begin
        if (proof_reset_seen && rst_n) begin
            record_free_needed: assert (!(proof_first_go_free && first_trigger && (record_active_q == 2'b11)));
            both_records_active: cover (record_active_q == 2'b11);
            trigger_beside_record: cover (first_go && first_trigger && (record_active_q != 2'b00));
        end
    end

endmodule
CHECKS

# Black boxes with the real port lists
for module in fep_opfile fep_butterfly fep_cmul; do
    awk '/^module/,/\);/' "$rtl/$module.sv"
    echo "endmodule"
done > "$records/boxes.sv"
cat "$here/open_clock_gate.sv" >> "$records/boxes.sv"

cat > "$records/records.sby" <<'SBY'
[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 40

[engines]
prove: abc pdr
cover: smtbmc yices

[script]
read_slang --empty-blackboxes --top fep_fft_seq boxes.sv sequencer.sv
hierarchy -top fep_fft_seq
cutpoint -blackbox
prep -top fep_fft_seq
memory_map
opt_clean

[files]
boxes.sv
sequencer.sv
SBY

(cd "$records" && timeout 600 sby -f records.sby prove > prove.log 2>&1) || true
(cd "$records" && timeout 600 sby -f records.sby cover > cover.log 2>&1) || true
if grep -q '^PASS' "$records/records_prove/status" 2>/dev/null && grep -q '^PASS' "$records/records_cover/status" 2>/dev/null; then
    echo "PASS record_free_needed (mutants 96, 109): no trigger meets two active records"
else
    echo "FAIL record_free_needed (mutants 96, 109): prove $(cat "$records/records_prove/status" 2>/dev/null || echo 'no status'), cover $(cat "$records/records_cover/status" 2>/dev/null || echo 'no status')"
    status=1
fi

# Mutant 101: 'set_index_q == 2'd0' stuck at 1 where a set lookup marks the set as fetching. Only the lookup of
# index 1 then writes anything new: the lookup of index 2 writes ISSUED over it in the same cycle. Its write turns
# FREE into FETCH at index 2, and at index 2 both states start the same lookup and fail the same booking check, so
# the two sequencers stay equal up to that pair. equiv_induct proves it: every register and output equal, the set
# state equal after mapping FETCH at index 2 to FREE, and the index never 3 (the original's side against a constant).
set="$work/set"
rm -rf "$set"
mkdir -p "$set"
cp "$sequencer" "$set/original.sv"
cp "$sequencer" "$set/mutant.sv"
if [ $bad = 1 ]; then
    # Bad input: the index 2 condition stuck at 1 instead, which marks a set issued at its first lookup
    edit "$set/mutant.sv" "s/if (set_go \&\& (set_index_q == 2'd2) \&\& /if (set_go \&\& 1'b1 \&\& /"
else
    edit "$set/mutant.sv" "s/if (set_go \&\& (set_index_q == 2'd0) \&\& /if (set_go \&\& 1'b1 \&\& /"
fi
edit "$set/mutant.sv" 's/set_state_q/set_state_mutant_q/g'
[ "$(grep -c 'set_state_mutant_q' "$set/mutant.sv")" = 11 ] || { echo "FAIL: set_state_q has other uses"; exit 1; }
for side in original mutant; do
    if [ $side = original ]; then
        state=set_state_q
        index_valid="(set_index_q != 2'd3)"
    else
        state=set_state_mutant_q
        index_valid="1'b1"
    fi
    cat >> "$set/$side.sv" <<CHECKS

    // Set state up to the pair of equal states
    (* keep *) logic [1:0] proof_set_class;
    (* keep *) logic       proof_index_valid;

    assign proof_set_class = ((set_index_q == 2'd2) && ($state[0] == SET_FETCH)) ? SET_FREE : $state[0];
    assign proof_index_valid = $index_valid;

endmodule
CHECKS
done

cat > "$set/equiv.ys" <<YOSYS
read_slang $here/open_clock_gate.sv $rtl/fep_opfile.sv $rtl/fep_butterfly.sv $rtl/fep_cmul.sv $set/original.sv --top fep_fft_seq
hierarchy -top fep_fft_seq
proc
flatten
memory -nomap
memory_map
async2sync
opt_clean
rename fep_fft_seq gold
design -stash gold
read_slang $here/open_clock_gate.sv $rtl/fep_opfile.sv $rtl/fep_butterfly.sv $rtl/fep_cmul.sv $set/mutant.sv --top fep_fft_seq
hierarchy -top fep_fft_seq
proc
flatten
memory -nomap
memory_map
async2sync
opt_clean
rename fep_fft_seq gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 1
equiv_status -assert
YOSYS

if timeout 900 yosys -q -l "$set/equiv.log" "$set/equiv.ys" > /dev/null 2>&1 &&
   grep -q 'Equivalence successfully proven' "$set/equiv.log"; then
    echo "PASS set_fetch_equal (mutant 101): $(grep -o 'Of those cells [0-9]* are proven' "$set/equiv.log" | grep -o '[0-9]*') equal signals proven"
else
    echo "FAIL set_fetch_equal (mutant 101): $(grep -o 'Of those cells .*' "$set/equiv.log" 2>/dev/null || echo 'no result')"
    status=1
fi

exit $status
