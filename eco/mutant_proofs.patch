diff --git a/tests/mutants/fft_seq_equiv.sh b/tests/mutants/fft_seq_equiv.sh
index 1c2464c..20c7031 100755
--- a/tests/mutants/fft_seq_equiv.sh
+++ b/tests/mutants/fft_seq_equiv.sh
@@ -1,6 +1,6 @@
 #!/usr/bin/env bash
 # Proofs that three mutants of the FFT sequencer change no output, at the built size of 16 operand entries.
-# Usage from the project root: tests/mutants/fft_seq_equiv.sh [--bad] [WORK_DIR]
+# Usage from the project root: build/eco/tests/mutants/fft_seq_equiv.sh [--bad] [WORK_DIR]
 # With --bad, each proof runs on a sequencer changed so that it must fail.
 set -euo pipefail
 
@@ -10,10 +10,14 @@ if [ "${1:-}" = "--bad" ]; then
     shift
 fi
 work=${1:-build/mutants/fft_seq_equiv}
-rtl=rtl
+rtl=build/eco/rtl
+here=$(dirname "$0")
 mkdir -p "$work"
 work=$(cd "$work" && pwd)
 
+# Release 1.3's RTL, with the test pin on scan_en
+grep -q '\.SCE *(scan_en)' "$rtl/fep_clock_gate.sv" 2>/dev/null || { echo "FAIL: no RTL with scan_en at the gates in $rtl (make eco-rtl)"; exit 1; }
+
 # Edits a copy, and fails when the pattern no longer matches the sequencer
 edit() {
     local file=$1
@@ -100,7 +104,7 @@ for module in fep_opfile fep_butterfly fep_cmul; do
     awk '/^module/,/\);/' "$rtl/$module.sv"
     echo "endmodule"
 done > "$records/boxes.sv"
-cat tests/mutants/open_clock_gate.sv >> "$records/boxes.sv"
+cat "$here/open_clock_gate.sv" >> "$records/boxes.sv"
 
 cat > "$records/records.sby" <<'SBY'
 [tasks]
@@ -178,7 +182,7 @@ CHECKS
 done
 
 cat > "$set/equiv.ys" <<YOSYS
-read_slang tests/mutants/open_clock_gate.sv $rtl/fep_opfile.sv $rtl/fep_butterfly.sv $rtl/fep_cmul.sv $set/original.sv --top fep_fft_seq
+read_slang $here/open_clock_gate.sv $rtl/fep_opfile.sv $rtl/fep_butterfly.sv $rtl/fep_cmul.sv $set/original.sv --top fep_fft_seq
 hierarchy -top fep_fft_seq
 proc
 flatten
@@ -188,7 +192,7 @@ async2sync
 opt_clean
 rename fep_fft_seq gold
 design -stash gold
-read_slang tests/mutants/open_clock_gate.sv $rtl/fep_opfile.sv $rtl/fep_butterfly.sv $rtl/fep_cmul.sv $set/mutant.sv --top fep_fft_seq
+read_slang $here/open_clock_gate.sv $rtl/fep_opfile.sv $rtl/fep_butterfly.sv $rtl/fep_cmul.sv $set/mutant.sv --top fep_fft_seq
 hierarchy -top fep_fft_seq
 proc
 flatten
diff --git a/tests/mutants/gate_mutant_equiv.sh b/tests/mutants/gate_mutant_equiv.sh
index e56e408..076398a 100755
--- a/tests/mutants/gate_mutant_equiv.sh
+++ b/tests/mutants/gate_mutant_equiv.sh
@@ -1,6 +1,6 @@
 #!/usr/bin/env bash
-# Proofs that mutants 13, 15, 90 and 18 change no output, with every clock gate modelled as the kit's latch cell.
-# Usage from the project root: tests/mutants/gate_mutant_equiv.sh [--bad] [WORK_DIR]
+# Proofs that mutants 13, 15, 90, 6 and 18 change no output, with every clock gate modelled as the kit's latch cell.
+# Usage from the project root: build/eco/tests/mutants/gate_mutant_equiv.sh [--bad] [WORK_DIR]
 # With --bad, each proof runs on a design changed so that it must fail, and the covers are left out.
 set -euo pipefail
 
@@ -10,8 +10,8 @@ if [ "${1:-}" = "--bad" ]; then
     shift
 fi
 work=${1:-build/mutants/gate_mutant_equiv}
-rtl=rtl
-here=tests/mutants
+rtl=build/eco/rtl
+here=$(dirname "$0")
 mkdir -p "$work"
 work=$(cd "$work" && pwd)
 
@@ -96,19 +96,25 @@ check() {
     fi
 }
 
+# Release 1.3's RTL, with the test pin on scan_en
+grep -q '\.SCE *(scan_en)' "$rtl/fep_clock_gate.sv" 2>/dev/null || { echo "FAIL: no RTL with scan_en at the gates in $rtl (make eco-rtl)"; exit 1; }
+
 # The proof of mutants 15 and 90 assumes in the operand file what it proves in the sequencer, over these ports
 grep -q '^ *\.wr_gate  (entry_write_q),$' "$rtl/fep_fft_seq.sv" || { echo "FAIL: wr_gate is not entry_write_q"; exit 1; }
 grep -q '^ *\.wr_en    (write_enable),$' "$rtl/fep_fft_seq.sv" || { echo "FAIL: wr_en is not write_enable"; exit 1; }
 grep -q '^ *\.wr_index (write_index),$' "$rtl/fep_fft_seq.sv" || { echo "FAIL: wr_index is not write_index"; exit 1; }
 grep -q 'parameter int OPERAND_ENTRIES = 16$' "$rtl/crozon_fep.sv" || { echo "FAIL: the block is not built with 16 entries"; exit 1; }
+grep -q '^ *fep_sram_256x48 u_cpilot ($' "$rtl/fep_pilot.sv" || { echo "FAIL: u_cpilot is not a fep_sram_256x48"; exit 1; }
 grep -q '^ *fep_sram_2048x64 u_dint_lo ($' "$rtl/fep_deint.sv" || { echo "FAIL: u_dint_lo is not a fep_sram_2048x64"; exit 1; }
 
 # Mutant 13: bit 0 of activity_hold stuck at 1 in 'activity_hold - 3'd1'. From its reset value of 4 the hold
 # then stays at 4, so the lookup gate never closes. The original closes it four idle cycles after the last
 # lookup, host or BIST access, when the gated registers already hold what they would load, because an idle
 # cycle reads nothing and shifts in the flags of angle 0. PDR proves the outputs equal from a reset at
-# power-up, with both designs reading one table model, which the equal macro pins make exact. scan_mode is
-# held for the whole run, because a pulse before the table's first read does change tw_c.
+# power-up, with both designs reading one table model, which the equal macro pins make exact. scan_en is
+# held for the whole run. With scan_en free, PDR finds a pulse before the table's first read: both read registers
+# load the macro's power-up word, which reaches tw_c only through the mutant's open gate, so tw_equal fails while
+# rdata_equal holds.
 twiddle="$work/twiddle"
 setup "$twiddle"
 strip fep_twiddle "$twiddle/twiddle.sv"
@@ -168,8 +174,8 @@ check "$twiddle" "twiddle_hold_equal (mutant 13)" "every output and macro pin eq
 # every edge its gate passes. The data select keeps its own conditions. The sequencer registers the gate mask
 # entry_write_q a cycle ahead from the same load and write-back tags, and gate_written in sequencer_check.sv
 # proves by k-induction that it never opens the gate of an entry that the cycle does not write. The operand
-# file proof assumes exactly that on its ports, and k-induction proves every entry equal. In scan mode every
-# gate is open and the mutant does load an unwritten entry, so that proof ties scan_mode low.
+# file proof assumes exactly that on its ports, and k-induction proves every entry equal. While scan_en is high
+# every gate is open and the mutant does load an unwritten entry, so that proof ties scan_en low.
 for entry in 10 4; do
     if [ $entry = 10 ]; then
         mutant=15
@@ -275,25 +281,35 @@ SBY
 
 check "$sequencer" "gate_written (mutants 15, 90)" "no gate opens for an unwritten entry after a reset at power-up (k-induction)"
 
-# Mutant 18: 'men | bist_men' stuck at 1 in access_q of the deinterleaver's first macro, so its read register
-# loads at every edge. The macro output changes only on a read, and the original loads it in the cycle after
-# every access, so the extra loads take the value already held. Before the first load the original shows the
-# register's power-up value and the mutant the macro's, and the proof compares from that load on. PDR proves it
-# for the wrapper, which every 2048x64 instance shares.
-sram="$work/sram"
-setup "$sram"
-strip fep_sram_2048x64 "$sram/sram_2048x64.sv"
-cp "$here/sram_equiv.sv" "$sram/"
-cp "$sram/sram_2048x64.sv" "$sram/sram_2048x64_mutant.sv"
-edit "$sram/sram_2048x64_mutant.sv" 's/^module fep_sram_2048x64 (/module fep_sram_2048x64_mutant (/'
-if [ $bad = 1 ]; then
-    # Bad input: the access flag stuck at 0 instead, so the register loads only in scan mode
-    edit "$sram/sram_2048x64_mutant.sv" "s/access_q <= men | bist_men;/access_q <= 1'b0;/"
-else
-    edit "$sram/sram_2048x64_mutant.sv" "s/access_q <= men | bist_men;/access_q <= 1'b1;/"
-fi
+# Mutants 6 and 18: men stuck at 1 in 'men | bist_men', the access flag of the pilot table (6) and of the first
+# deinterleaver macro (18), so the read register loads at every edge. The macro output changes only on a read,
+# and the original loads it in the cycle after every access, so the extra loads take the value already held.
+# Before the first load the original shows the register's power-up value and the mutant the macro's, and the
+# proof compares from that load on, with scan_en free. PDR proves each for its wrapper, which every instance of
+# that size shares.
+for size in 256x48 2048x64; do
+    if [ $size = 256x48 ]; then
+        mutant=6
+        widths="-G ADDRESS_BITS=8 -G DATA_BITS=48"
+    else
+        mutant=18
+        widths="-G ADDRESS_BITS=11 -G DATA_BITS=64"
+    fi
+    sram="$work/sram_$size"
+    setup "$sram"
+    strip fep_sram_$size "$sram/sram.sv"
+    cp "$here/sram_equiv.sv" "$sram/"
+    cp "$sram/sram.sv" "$sram/sram_mutant.sv"
+    edit "$sram/sram.sv" "s/^module fep_sram_$size (/module fep_sram (/"
+    edit "$sram/sram_mutant.sv" "s/^module fep_sram_$size (/module fep_sram_mutant (/"
+    if [ $bad = 1 ]; then
+        # Bad input: the access flag stuck at 0 instead, so the register loads only while scan_en is high
+        edit "$sram/sram_mutant.sv" "s/access_q <= men | bist_men;/access_q <= 1'b0;/"
+    else
+        edit "$sram/sram_mutant.sv" "s/access_q <= men | bist_men;/access_q <= 1'b1 | bist_men;/"
+    fi
 
-cat > "$sram/proof.sby" <<'SBY'
+    cat > "$sram/proof.sby" <<SBY
 [tasks]
 prove
 cover
@@ -309,7 +325,7 @@ prove: abc pdr
 cover: smtbmc yices
 
 [script]
-read_slang --top sram_equiv formal_stubs.sv latch_clock_gate.sv fep_clock_gate.sv macro_models.sv sram_2048x64.sv sram_2048x64_mutant.sv sram_equiv.sv
+read_slang --top sram_equiv $widths formal_stubs.sv latch_clock_gate.sv fep_clock_gate.sv macro_models.sv sram.sv sram_mutant.sv sram_equiv.sv
 read_verilog -formal -overwrite formal_sources.v
 hierarchy -top sram_equiv
 proc
@@ -326,11 +342,12 @@ formal_sources.v
 latch_clock_gate.sv
 fep_clock_gate.sv
 macro_models.sv
-sram_2048x64.sv
-sram_2048x64_mutant.sv
+sram.sv
+sram_mutant.sv
 sram_equiv.sv
 SBY
 
-check "$sram" "read_register_equal (mutant 18)" "rdata equal from the read register's first load on (PDR)"
+    check "$sram" "read_register_equal (mutant $mutant)" "rdata equal from the read register's first load on (PDR)"
+done
 
 exit $status
diff --git a/tests/mutants/macro_models.sv b/tests/mutants/macro_models.sv
index 2898474..f22053f 100644
--- a/tests/mutants/macro_models.sv
+++ b/tests/mutants/macro_models.sv
@@ -70,3 +70,38 @@ module RM_IHPSG13_1P_2048x64_c2_bm_bist (
     end
 
 endmodule
+
+module RM_IHPSG13_1P_256x48_c2_bm_bist (
+    input  logic        A_CLK,
+    input  logic        A_MEN,
+    input  logic        A_WEN,
+    input  logic        A_REN,
+    input  logic [7:0]  A_ADDR,
+    input  logic [47:0] A_DIN,
+    input  logic        A_DLY,
+    output logic [47:0] A_DOUT,
+    input  logic [47:0] A_BM,
+    input  logic        A_BIST_CLK,
+    input  logic        A_BIST_EN,
+    input  logic        A_BIST_MEN,
+    input  logic        A_BIST_WEN,
+    input  logic        A_BIST_REN,
+    input  logic [7:0]  A_BIST_ADDR,
+    input  logic [47:0] A_BIST_DIN,
+    input  logic [47:0] A_BIST_BM,
+    input  logic [47:0] read_word
+);
+
+    logic macro_clk;
+    logic read;
+
+    assign macro_clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
+    assign read = A_BIST_EN ? (A_BIST_MEN && A_BIST_REN) : (A_MEN && A_REN);
+
+    always_ff @(posedge macro_clk) begin
+        if (read) begin
+            A_DOUT <= read_word;
+        end
+    end
+
+endmodule
diff --git a/tests/mutants/open_clock_gate.sv b/tests/mutants/open_clock_gate.sv
index aa82170..fd9d014 100644
--- a/tests/mutants/open_clock_gate.sv
+++ b/tests/mutants/open_clock_gate.sv
@@ -3,7 +3,7 @@
 module fep_clock_gate (
   input  logic clk,
   input  logic enable,
-  input  logic scan_mode,
+  input  logic scan_en,
   output logic gclk
 );
 
diff --git a/tests/mutants/opfile_equiv.sv b/tests/mutants/opfile_equiv.sv
index 7108ab3..a5a985f 100644
--- a/tests/mutants/opfile_equiv.sv
+++ b/tests/mutants/opfile_equiv.sv
@@ -21,7 +21,7 @@ module opfile_equiv (
         .ENTRIES (ENTRIES)
     ) original (
         .clk       (clk),
-        .scan_mode (1'b0),
+        .scan_en   (1'b0),
         .wr_gate   (wr_gate),
         .wr_en     (wr_en),
         .wr_index  (wr_index),
@@ -34,7 +34,7 @@ module opfile_equiv (
         .ENTRIES (ENTRIES)
     ) mutant (
         .clk       (clk),
-        .scan_mode (1'b0),
+        .scan_en   (1'b0),
         .wr_gate   (wr_gate),
         .wr_en     (wr_en),
         .wr_index  (wr_index),
diff --git a/tests/mutants/sequencer_check.sv b/tests/mutants/sequencer_check.sv
index b2e6033..e20ea1e 100644
--- a/tests/mutants/sequencer_check.sv
+++ b/tests/mutants/sequencer_check.sv
@@ -1,7 +1,7 @@
 // The FFT sequencer opens an operand entry's gate only in a cycle that writes the entry
 module sequencer_check (
     input  logic        rst_n,
-    input  logic        scan_mode,
+    input  logic        scan_en,
     input  logic        sym_valid,
     input  logic        sym_half,
     input  logic [34:0] sym_desc,
@@ -32,7 +32,7 @@ module sequencer_check (
     ) sequencer (
         .clk          (clk),
         .rst_n        (rst_n),
-        .scan_mode    (scan_mode),
+        .scan_en      (scan_en),
         .sym_valid    (sym_valid),
         .sym_half     (sym_half),
         .sym_desc     (sym_desc),
diff --git a/tests/mutants/sram_equiv.sv b/tests/mutants/sram_equiv.sv
index a94924d..8755fb1 100644
--- a/tests/mutants/sram_equiv.sv
+++ b/tests/mutants/sram_equiv.sv
@@ -1,20 +1,23 @@
-// Released 2048x64 wrapper against a changed copy, on the same inputs and read words
-module sram_equiv (
-    input  logic        scan_mode,
-    input  logic        men,
-    input  logic        wen,
-    input  logic        ren,
-    input  logic [10:0] addr,
-    input  logic [63:0] din,
-    input  logic [63:0] bm,
-    input  logic        bist_en,
-    input  logic        bist_men,
-    input  logic        bist_wen,
-    input  logic        bist_ren,
-    input  logic [10:0] bist_addr,
-    input  logic [63:0] bist_din,
-    input  logic [63:0] bist_bm,
-    input  logic [63:0] read_word
+// Released SRAM wrapper, renamed fep_sram, against a changed copy, on the same inputs and read words
+module sram_equiv #(
+    parameter int ADDRESS_BITS,
+    parameter int DATA_BITS
+) (
+    input  logic                    scan_en,
+    input  logic                    men,
+    input  logic                    wen,
+    input  logic                    ren,
+    input  logic [ADDRESS_BITS-1:0] addr,
+    input  logic [DATA_BITS-1:0]    din,
+    input  logic [DATA_BITS-1:0]    bm,
+    input  logic                    bist_en,
+    input  logic                    bist_men,
+    input  logic                    bist_wen,
+    input  logic                    bist_ren,
+    input  logic [ADDRESS_BITS-1:0] bist_addr,
+    input  logic [DATA_BITS-1:0]    bist_din,
+    input  logic [DATA_BITS-1:0]    bist_bm,
+    input  logic [DATA_BITS-1:0]    read_word
 );
 
     logic clk;
@@ -23,11 +26,11 @@ module sram_equiv (
         .clk (clk)
     );
 
-    logic [63:0] rdata [2];
+    logic [DATA_BITS-1:0] rdata [2];
 
-    fep_sram_2048x64 original (
+    fep_sram original (
         .clk       (clk),
-        .scan_mode (scan_mode),
+        .scan_en   (scan_en),
         .men       (men),
         .wen       (wen),
         .ren       (ren),
@@ -44,9 +47,9 @@ module sram_equiv (
         .bist_bm   (bist_bm)
     );
 
-    fep_sram_2048x64_mutant mutant (
+    fep_sram_mutant mutant (
         .clk       (clk),
-        .scan_mode (scan_mode),
+        .scan_en   (scan_en),
         .men       (men),
         .wen       (wen),
         .ren       (ren),
@@ -84,7 +87,7 @@ module sram_equiv (
     logic loaded = 1'b0;
 
     always_ff @(posedge clk) begin
-        if (original.access_q || scan_mode) begin
+        if (original.access_q || scan_en) begin
             loaded <= 1'b1;
         end
     end
diff --git a/tests/mutants/twiddle_equiv.sv b/tests/mutants/twiddle_equiv.sv
index 560d372..c16ce0a 100644
--- a/tests/mutants/twiddle_equiv.sv
+++ b/tests/mutants/twiddle_equiv.sv
@@ -27,12 +27,12 @@ module twiddle_equiv (
         .clk (clk)
     );
 
-    // A scan_mode pulse before the table's first read loads the macro's power-up output into the read
-    // register, and only an open lookup gate passes it on to tw_c. We hold scan_mode for the whole run.
-    logic scan_mode;
+    // A scan_en pulse before the table's first read loads the macro's power-up output into the read
+    // register, and only an open lookup gate passes it on to tw_c. We hold scan_en for the whole run.
+    logic scan_en;
 
-    formal_constant u_scan_mode (
-        .value (scan_mode)
+    formal_constant u_scan_en (
+        .value (scan_en)
     );
 
     logic [15:0] tw_c [2];
@@ -45,7 +45,7 @@ module twiddle_equiv (
     fep_twiddle original (
         .clk          (clk),
         .rst_n        (rst_n),
-        .scan_mode    (scan_mode),
+        .scan_en      (scan_en),
         .fft_lk_valid (fft_lk_valid),
         .fft_lk_angle (fft_lk_angle),
         .cpe_lk_valid (cpe_lk_valid),
@@ -74,7 +74,7 @@ module twiddle_equiv (
     fep_twiddle_mutant mutant (
         .clk          (clk),
         .rst_n        (rst_n),
-        .scan_mode    (scan_mode),
+        .scan_en      (scan_en),
         .fft_lk_valid (fft_lk_valid),
         .fft_lk_angle (fft_lk_angle),
         .cpe_lk_valid (cpe_lk_valid),
