#!/usr/bin/env bash
# Proofs that mutants 13, 15, 90, 7 and 18 change no output, with every clock gate modelled as the kit's latch cell.
# Usage from the project root: tests/mutants/gate_mutant_equiv.sh [--bad] [WORK_DIR]
# With --bad, each proof runs on a design changed so that it must fail, and the covers are left out.
set -euo pipefail

bad=0
if [ "${1:-}" = "--bad" ]; then
    bad=1
    shift
fi
work=${1:-build/mutants/gate_mutant_equiv}
rtl=rtl
here=$(dirname "$0")
mkdir -p "$work"
work=$(cd "$work" && pwd)

# These mutants change only what a clock gate passes or what loads under it, so the open gate of
# fft_seq_equiv.sh would hide them. The proofs keep the RTL's fep_clock_gate, give its kit cell sg13g2_slgcp_1
# the latch model of latch_clock_gate.sv, and run sby with multiclock on. The core clock changes phase at every
# formal step, so a gated register loads at a rising edge exactly when GATE or SCE was high in the step before.

# Edits a copy, and fails when the pattern no longer matches it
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

# The RTL's concurrent assertions would become obligations on free inputs, so the copies leave them out
strip() {
    local module=$1
    local copy=$2
    sed -e '/assert property/{:a' -e '/;[[:space:]]*$/!{N' -e 'ba' -e '}' -e 'd' -e '}' "$rtl/$module.sv" > "$copy"
    if grep -q 'assert' "$copy"; then
        echo "FAIL: $module keeps an assertion that the copy could not strip"
        exit 1
    fi
}

setup() {
    local dir=$1
    rm -rf "$dir"
    mkdir -p "$dir"
    cp "$here/latch_clock_gate.sv" "$here/formal_sources.v" "$here/formal_stubs.sv" "$here/macro_models.sv" \
        "$rtl/fep_clock_gate.sv" "$dir/"
}

# Runs the proof, and the covers outside --bad, and prints one line. Anything short of PASS is a failure,
# so an undecided induction or a timeout fails the script.
status=0

check() {
    local dir=$1
    local label=$2
    local claim=$3
    local tasks=prove
    local results=()
    local passed=1
    if [ $bad = 0 ]; then
        tasks="prove cover"
    fi
    for task in $tasks; do
        (cd "$dir" && timeout 600 sby -f proof.sby "$task" > "$task.log" 2>&1) || true
        local result="no status"
        local seconds="?"
        if [ -f "$dir/proof_$task/status" ]; then
            result=$(cut -d' ' -f1 "$dir/proof_$task/status")
            seconds=$(cut -d' ' -f3 "$dir/proof_$task/status")
        fi
        local failed
        failed=$(grep -o 'failed assertion [^ ]*' "$dir/$task.log" | sed -e 's/^failed assertion [^.]*\.//' -e 's/\\//g' |
                 sort -u | paste -s -d ' ' || true)
        if [ -n "$failed" ]; then
            results+=("$task $result after $seconds s, failed $failed")
        else
            results+=("$task $result after $seconds s")
        fi
        if [ "$result" != PASS ]; then
            passed=0
        fi
    done
    local joined
    joined=$(printf '%s, ' "${results[@]}")
    if [ $passed = 1 ]; then
        echo "PASS $label: $claim, ${joined%, }"
    else
        echo "FAIL $label: ${joined%, }"
        status=1
    fi
}

# The proof of mutants 15 and 90 assumes in the operand file what it proves in the sequencer, over these ports
grep -q '^ *\.wr_gate  (entry_write_q),$' "$rtl/fep_fft_seq.sv" || { echo "FAIL: wr_gate is not entry_write_q"; exit 1; }
grep -q '^ *\.wr_en    (write_enable),$' "$rtl/fep_fft_seq.sv" || { echo "FAIL: wr_en is not write_enable"; exit 1; }
grep -q '^ *\.wr_index (write_index),$' "$rtl/fep_fft_seq.sv" || { echo "FAIL: wr_index is not write_index"; exit 1; }
grep -q 'parameter int OPERAND_ENTRIES = 16$' "$rtl/crozon_fep.sv" || { echo "FAIL: the block is not built with 16 entries"; exit 1; }
grep -q '^ *fep_sram_256x48 u_cpilot ($' "$rtl/fep_pilot.sv" || { echo "FAIL: u_cpilot is not a fep_sram_256x48"; exit 1; }
grep -q '^ *fep_sram_2048x64 u_dint_lo ($' "$rtl/fep_deint.sv" || { echo "FAIL: u_dint_lo is not a fep_sram_2048x64"; exit 1; }

# Mutant 13: bit 0 of activity_hold stuck at 1 in 'activity_hold - 3'd1'. From its reset value of 4 the hold
# then stays at 4, so the lookup gate never closes. The original closes it four idle cycles after the last
# lookup, host or BIST access, when the gated registers already hold what they would load, because an idle
# cycle reads nothing and shifts in the flags of angle 0. PDR proves the outputs equal from a reset at
# power-up, with both designs reading one table model, which the equal macro pins make exact. scan_en is
# held for the whole run. With scan_en free, PDR finds a pulse before the table's first read: both read registers
# load the macro's power-up word, which reaches tw_c only through the mutant's open gate, so tw_equal fails while
# rdata_equal holds.
twiddle="$work/twiddle"
setup "$twiddle"
strip fep_twiddle "$twiddle/twiddle.sv"
strip fep_sram_1024x32 "$twiddle/sram_1024x32.sv"
cp "$here/twiddle_equiv.sv" "$twiddle/"
cp "$twiddle/twiddle.sv" "$twiddle/twiddle_mutant.sv"
edit "$twiddle/twiddle_mutant.sv" 's/^module fep_twiddle (/module fep_twiddle_mutant (/'
if [ $bad = 1 ]; then
    # Bad input: a hold of 2, so the gate closes before the result register loads
    edit "$twiddle/twiddle_mutant.sv" "s/activity_hold <= 3'd4;/activity_hold <= 3'd2;/"
else
    edit "$twiddle/twiddle_mutant.sv" "s/activity_hold <= activity_hold - 3'd1;/activity_hold <= {activity_hold[2:1], 1'b1} - 3'd1;/"
fi

cat > "$twiddle/proof.sby" <<'SBY'
[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 24
multiclock on

[engines]
prove: abc pdr
cover: smtbmc yices

[script]
read_slang --top twiddle_equiv formal_stubs.sv latch_clock_gate.sv fep_clock_gate.sv macro_models.sv sram_1024x32.sv twiddle.sv twiddle_mutant.sv twiddle_equiv.sv
read_verilog -formal -overwrite formal_sources.v
hierarchy -top twiddle_equiv
proc
flatten
connect -set original.u_table.u_macro.read_word read_word
connect -set mutant.u_table.u_macro.read_word read_word
prep -top twiddle_equiv
memory_map
opt -noff -keepdc

[files]
formal_stubs.sv
formal_sources.v
latch_clock_gate.sv
fep_clock_gate.sv
macro_models.sv
sram_1024x32.sv
twiddle.sv
twiddle_mutant.sv
twiddle_equiv.sv
SBY

check "$twiddle" "twiddle_hold_equal (mutant 13)" "every output and macro pin equal (PDR)"

# Mutants 15 and 90: the write condition of entry 10 (15) or entry 4 (90) stuck at 1, so the entry loads at
# every edge its gate passes. The data select keeps its own conditions. The sequencer registers the gate mask
# entry_write_q a cycle ahead from the same load and write-back tags, and gate_written in sequencer_check.sv
# proves by k-induction that it never opens the gate of an entry that the cycle does not write. The operand
# file proof assumes exactly that on its ports, and k-induction proves every entry equal. While scan_en is high
# every gate is open and the mutant does load an unwritten entry, so that proof ties scan_en low.
for entry in 10 4; do
    if [ $entry = 10 ]; then
        mutant=15
    else
        mutant=90
    fi
    opfile="$work/entry_$entry"
    setup "$opfile"
    strip fep_opfile "$opfile/opfile.sv"
    cp "$here/opfile_equiv.sv" "$opfile/"
    cp "$opfile/opfile.sv" "$opfile/opfile_mutant.sv"
    edit "$opfile/opfile_mutant.sv" 's/^module fep_opfile #(/module fep_opfile_mutant #(/'
    edit "$opfile/opfile_mutant.sv" "s/^            write = 1'b0;$/            write = (entry == $entry);/"
    if [ $bad = 1 ]; then
        # Bad input: the same entry's gate held open as well
        edit "$opfile/opfile_mutant.sv" "s/^\( *\.enable *\)(wr_gate\[entry\]),$/\1(wr_gate[entry] || (entry == $entry)),/"
    fi

    cat > "$opfile/proof.sby" <<'SBY'
[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 4
cover: mode cover
cover: depth 6
multiclock on

[engines]
smtbmc yices

[script]
read_slang --top opfile_equiv formal_stubs.sv latch_clock_gate.sv fep_clock_gate.sv opfile.sv opfile_mutant.sv opfile_equiv.sv
read_verilog -formal -overwrite formal_sources.v
hierarchy -top opfile_equiv
prep -top opfile_equiv
memory_map
opt -noff -keepdc

[files]
formal_stubs.sv
formal_sources.v
latch_clock_gate.sv
fep_clock_gate.sv
opfile.sv
opfile_mutant.sv
opfile_equiv.sv
SBY

    check "$opfile" "entry_write_equal (mutant $mutant)" "every entry and read port equal under gate_written (k-induction)"
done

# The sequencer with its operand file, butterfly and multipliers as black boxes with free outputs, which covers
# every value they can give
sequencer="$work/sequencer"
setup "$sequencer"
strip fep_fft_seq "$sequencer/sequencer.sv"
cp "$here/sequencer_check.sv" "$sequencer/"
if [ $bad = 1 ]; then
    # Bad input: the mask also takes the second lane of a one-lane load
    edit "$sequencer/sequencer.sv" "s/if (load_two_lane_q\[3\]\[bank\]) begin/if (1'b1) begin/"
fi
for module in fep_opfile fep_butterfly fep_cmul; do
    awk '/^module/,/\);/' "$rtl/$module.sv"
    echo "endmodule"
done > "$sequencer/boxes.sv"

cat > "$sequencer/proof.sby" <<'SBY'
[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 16
cover: mode cover
cover: depth 64
multiclock on

[engines]
smtbmc yices

[script]
read_slang --empty-blackboxes --top sequencer_check formal_stubs.sv boxes.sv latch_clock_gate.sv fep_clock_gate.sv sequencer.sv sequencer_check.sv
read_verilog -formal -overwrite formal_sources.v
hierarchy -top sequencer_check
cutpoint -blackbox
prep -top sequencer_check
memory_map
opt -noff -keepdc

[files]
formal_stubs.sv
formal_sources.v
boxes.sv
latch_clock_gate.sv
fep_clock_gate.sv
sequencer.sv
sequencer_check.sv
SBY

check "$sequencer" "gate_written (mutants 15, 90)" "no gate opens for an unwritten entry after a reset at power-up (k-induction)"

# Mutants 7 and 18: men stuck at 1 in 'men | bist_men', the access flag of the pilot table (7) and of the first
# deinterleaver macro (18), so the read register loads at every edge. The macro output changes only on a read,
# and the original loads it in the cycle after every access, so the extra loads take the value already held.
# Before the first load the original shows the register's power-up value and the mutant the macro's, and the
# proof compares from that load on, with scan_en free. PDR proves each for its wrapper, which every instance of
# that size shares.
for size in 256x48 2048x64; do
    if [ $size = 256x48 ]; then
        mutant=7
        widths="-G ADDRESS_BITS=8 -G DATA_BITS=48"
    else
        mutant=18
        widths="-G ADDRESS_BITS=11 -G DATA_BITS=64"
    fi
    sram="$work/sram_$size"
    setup "$sram"
    strip fep_sram_$size "$sram/sram.sv"
    cp "$here/sram_equiv.sv" "$sram/"
    cp "$sram/sram.sv" "$sram/sram_mutant.sv"
    edit "$sram/sram.sv" "s/^module fep_sram_$size (/module fep_sram (/"
    edit "$sram/sram_mutant.sv" "s/^module fep_sram_$size (/module fep_sram_mutant (/"
    if [ $bad = 1 ]; then
        # Bad input: the access flag stuck at 0 instead, so the register loads only while scan_en is high
        edit "$sram/sram_mutant.sv" "s/access_q <= men | bist_men;/access_q <= 1'b0;/"
    else
        edit "$sram/sram_mutant.sv" "s/access_q <= men | bist_men;/access_q <= 1'b1 | bist_men;/"
    fi

    cat > "$sram/proof.sby" <<SBY
[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 12
multiclock on

[engines]
prove: abc pdr
cover: smtbmc yices

[script]
read_slang --top sram_equiv $widths formal_stubs.sv latch_clock_gate.sv fep_clock_gate.sv macro_models.sv sram.sv sram_mutant.sv sram_equiv.sv
read_verilog -formal -overwrite formal_sources.v
hierarchy -top sram_equiv
proc
flatten
connect -set original.u_macro.read_word read_word
connect -set mutant.u_macro.read_word read_word
prep -top sram_equiv
memory_map
opt -noff -keepdc

[files]
formal_stubs.sv
formal_sources.v
latch_clock_gate.sv
fep_clock_gate.sv
macro_models.sv
sram.sv
sram_mutant.sv
sram_equiv.sv
SBY

    check "$sram" "read_register_equal (mutant $mutant)" "rdata equal from the read register's first load on (PDR)"
done

exit $status
