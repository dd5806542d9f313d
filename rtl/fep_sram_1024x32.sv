// Wrapper of the 1024x32 single-port SRAM macro with its read data register
module fep_sram_1024x32 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        men,
    input  logic        wen,
    input  logic        ren,
    input  logic [9:0]  addr,
    input  logic [31:0] din,
    input  logic [31:0] bm,
    output logic [31:0] rdata,
    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [9:0]  bist_addr,
    input  logic [31:0] bist_din,
    input  logic [31:0] bist_bm
);

    logic [31:0] macro_dout;

    RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (bm),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   (bist_bm)
    );

    // Read data register at the macro pins. The macro output changes only on a read, so the
    // register takes a clock edge only in the cycle after an access.
    logic access_q;
    logic read_clk;

    always_ff @(posedge clk) begin
        access_q <= men | bist_men;
    end

    fep_clock_gate u_cg_read (
        .clk       (clk),
        .enable    (access_q),
        .scan_en   (scan_en),
        .gclk      (read_clk)
    );

    always_ff @(posedge read_clk) begin
        rdata <= macro_dout;
    end

    // The macro forbids an access in the cycle before and after a change of the BIST select
    assert property (@(posedge clk) !(men || bist_men) || (bist_en == $past(bist_en)));
    assert property (@(posedge clk) !$past(men || bist_men) || (bist_en == $past(bist_en)));

endmodule
