// Released twiddle unit against a changed copy, on the same inputs and one table
module twiddle_equiv (
    input  logic        rst_n,
    input  logic        fft_lk_valid,
    input  logic [12:0] fft_lk_angle,
    input  logic        cpe_lk_valid,
    input  logic [12:0] cpe_lk_angle,
    input  logic        out_lk_valid,
    input  logic [12:0] out_lk_angle,
    input  logic        host_valid,
    input  logic        host_write,
    input  logic [9:0]  host_addr,
    input  logic [31:0] host_wdata,
    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [9:0]  bist_addr,
    input  logic [31:0] bist_din,
    input  logic [31:0] bist_bm,
    input  logic [31:0] read_word
);

    logic clk;

    formal_clock u_clock (
        .clk (clk)
    );

    // A scan_en pulse before the table's first read loads the macro's power-up output into the read
    // register, and only an open lookup gate passes it on to tw_c. We hold scan_en for the whole run.
    logic scan_en;

    formal_constant u_scan_en (
        .value (scan_en)
    );

    logic [15:0] tw_c [2];
    logic [15:0] tw_s [2];
    logic        tw_exact [2];
    logic [1:0]  tw_rot [2];
    logic [31:0] host_rdata [2];
    logic [31:0] bist_rdata [2];

    fep_twiddle original (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .fft_lk_valid (fft_lk_valid),
        .fft_lk_angle (fft_lk_angle),
        .cpe_lk_valid (cpe_lk_valid),
        .cpe_lk_angle (cpe_lk_angle),
        .out_lk_valid (out_lk_valid),
        .out_lk_angle (out_lk_angle),
        .tw_c         (tw_c[0]),
        .tw_s         (tw_s[0]),
        .tw_exact     (tw_exact[0]),
        .tw_rot       (tw_rot[0]),
        .host_valid   (host_valid),
        .host_write   (host_write),
        .host_addr    (host_addr),
        .host_wdata   (host_wdata),
        .host_rdata   (host_rdata[0]),
        .bist_en      (bist_en),
        .bist_men     (bist_men),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_addr    (bist_addr),
        .bist_din     (bist_din),
        .bist_bm      (bist_bm),
        .bist_rdata   (bist_rdata[0])
    );

    fep_twiddle_mutant mutant (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .fft_lk_valid (fft_lk_valid),
        .fft_lk_angle (fft_lk_angle),
        .cpe_lk_valid (cpe_lk_valid),
        .cpe_lk_angle (cpe_lk_angle),
        .out_lk_valid (out_lk_valid),
        .out_lk_angle (out_lk_angle),
        .tw_c         (tw_c[1]),
        .tw_s         (tw_s[1]),
        .tw_exact     (tw_exact[1]),
        .tw_rot       (tw_rot[1]),
        .host_valid   (host_valid),
        .host_write   (host_write),
        .host_addr    (host_addr),
        .host_wdata   (host_wdata),
        .host_rdata   (host_rdata[1]),
        .bist_en      (bist_en),
        .bist_men     (bist_men),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_addr    (bist_addr),
        .bist_din     (bist_din),
        .bist_bm      (bist_bm),
        .bist_rdata   (bist_rdata[1])
    );

    // Same power-up state, in reset up to the first clock edge
    logic power_up = 1'b1;

    always_ff @(posedge clk) begin
        power_up <= 1'b0;
    end

    always_comb begin
        if (power_up) begin
            assume (!rst_n);
            assume (original.macro_addr_q == mutant.macro_addr_q);
            assume (original.macro_din_q == mutant.macro_din_q);
            assume (original.swap_q == mutant.swap_q);
            assume (original.exact_q == mutant.exact_q);
            assume (original.quadrant_q[0] == mutant.quadrant_q[0]);
            assume (original.quadrant_q[1] == mutant.quadrant_q[1]);
            assume (original.quadrant_q[2] == mutant.quadrant_q[2]);
            assume (original.tw_c == mutant.tw_c);
            assume (original.tw_s == mutant.tw_s);
            assume (original.tw_exact == mutant.tw_exact);
            assume (original.tw_rot == mutant.tw_rot);
            assume (original.u_cg_lookup.u_cell.enable_latched == mutant.u_cg_lookup.u_cell.enable_latched);
            assume (original.u_table.access_q == mutant.u_table.access_q);
            assume (original.u_table.rdata == mutant.u_table.rdata);
            assume (original.u_table.u_cg_read.u_cell.enable_latched ==
                    mutant.u_table.u_cg_read.u_cell.enable_latched);
            assume (original.u_table.u_macro.A_DOUT == mutant.u_table.u_macro.A_DOUT);
        end
    end

    // Outputs, and the macro pins, whose equality lets both designs read one table
    always_comb begin
        tw_equal: assert ((tw_c[0] == tw_c[1]) && (tw_s[0] == tw_s[1]) && (tw_exact[0] == tw_exact[1]) &&
                          (tw_rot[0] == tw_rot[1]));
        rdata_equal: assert ((host_rdata[0] == host_rdata[1]) && (bist_rdata[0] == bist_rdata[1]));
        macro_pins_equal: assert ((original.macro_men_q == mutant.macro_men_q) &&
                                  (original.macro_wen_q == mutant.macro_wen_q) &&
                                  (original.macro_ren_q == mutant.macro_ren_q) &&
                                  (original.macro_addr_q == mutant.macro_addr_q) &&
                                  (original.macro_din_q == mutant.macro_din_q));
    end

    // Gates apart after a table read
    logic read_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (rst_n && original.macro_men_q && original.macro_ren_q) begin
            read_seen <= 1'b1;
        end
    end

    always_comb begin
        gates_apart_after_read: cover (read_seen && !original.lookup_gate_en && mutant.lookup_gate_en);
    end

endmodule
