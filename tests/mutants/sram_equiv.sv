// Released SRAM wrapper, renamed fep_sram, against a changed copy, on the same inputs and read words
module sram_equiv #(
    parameter int ADDRESS_BITS,
    parameter int DATA_BITS
) (
    input  logic                    scan_en,
    input  logic                    men,
    input  logic                    wen,
    input  logic                    ren,
    input  logic [ADDRESS_BITS-1:0] addr,
    input  logic [DATA_BITS-1:0]    din,
    input  logic [DATA_BITS-1:0]    bm,
    input  logic                    bist_en,
    input  logic                    bist_men,
    input  logic                    bist_wen,
    input  logic                    bist_ren,
    input  logic [ADDRESS_BITS-1:0] bist_addr,
    input  logic [DATA_BITS-1:0]    bist_din,
    input  logic [DATA_BITS-1:0]    bist_bm,
    input  logic [DATA_BITS-1:0]    read_word
);

    logic clk;

    formal_clock u_clock (
        .clk (clk)
    );

    logic [DATA_BITS-1:0] rdata [2];

    fep_sram original (
        .clk       (clk),
        .scan_en   (scan_en),
        .men       (men),
        .wen       (wen),
        .ren       (ren),
        .addr      (addr),
        .din       (din),
        .bm        (bm),
        .rdata     (rdata[0]),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din),
        .bist_bm   (bist_bm)
    );

    fep_sram_mutant mutant (
        .clk       (clk),
        .scan_en   (scan_en),
        .men       (men),
        .wen       (wen),
        .ren       (ren),
        .addr      (addr),
        .din       (din),
        .bm        (bm),
        .rdata     (rdata[1]),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din),
        .bist_bm   (bist_bm)
    );

    // Same power-up state
    logic power_up = 1'b1;

    always_ff @(posedge clk) begin
        power_up <= 1'b0;
    end

    always_comb begin
        if (power_up) begin
            assume (original.access_q == mutant.access_q);
            assume (original.rdata == mutant.rdata);
            assume (original.u_cg_read.u_cell.enable_latched == mutant.u_cg_read.u_cell.enable_latched);
            assume (original.u_macro.A_DOUT == mutant.u_macro.A_DOUT);
        end
    end

    // Up to its first load the original's read register shows its power-up value and the mutant's the
    // macro's, so we compare from that load on.
    logic loaded = 1'b0;

    always_ff @(posedge clk) begin
        if (original.access_q || scan_en) begin
            loaded <= 1'b1;
        end
    end

    always_comb begin
        if (loaded) begin
            rdata_equal: assert (rdata[0] == rdata[1]);
        end

        // Extra edges, and new words after the first load
        mutant_extra_edge: cover (loaded && clk && !original.u_cg_read.u_cell.enable_latched);
        new_word_loading: cover (loaded && original.access_q && (original.u_macro.A_DOUT != original.rdata));
    end

endmodule
