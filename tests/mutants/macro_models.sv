// Single-port macros for the proofs. As in the kit's behavioural model, the output register loads only on a
// read, and a write with the read enable set writes through. The word read is free: it comes from the read_word
// port, which no wrapper connects and the proof script ties to one input shared by both designs of a pair.
module RM_IHPSG13_1P_1024x32_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [9:0]  A_ADDR,
    input  logic [31:0] A_DIN,
    input  logic        A_DLY,
    output logic [31:0] A_DOUT,
    input  logic [31:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [9:0]  A_BIST_ADDR,
    input  logic [31:0] A_BIST_DIN,
    input  logic [31:0] A_BIST_BM,
    input  logic [31:0] read_word
);

    logic macro_clk;
    logic read;

    assign macro_clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
    assign read = A_BIST_EN ? (A_BIST_MEN && A_BIST_REN) : (A_MEN && A_REN);

    always_ff @(posedge macro_clk) begin
        if (read) begin
            A_DOUT <= read_word;
        end
    end

endmodule

module RM_IHPSG13_1P_2048x64_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [10:0] A_ADDR,
    input  logic [63:0] A_DIN,
    input  logic        A_DLY,
    output logic [63:0] A_DOUT,
    input  logic [63:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [10:0] A_BIST_ADDR,
    input  logic [63:0] A_BIST_DIN,
    input  logic [63:0] A_BIST_BM,
    input  logic [63:0] read_word
);

    logic macro_clk;
    logic read;

    assign macro_clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
    assign read = A_BIST_EN ? (A_BIST_MEN && A_BIST_REN) : (A_MEN && A_REN);

    always_ff @(posedge macro_clk) begin
        if (read) begin
            A_DOUT <= read_word;
        end
    end

endmodule

module RM_IHPSG13_1P_256x48_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [7:0]  A_ADDR,
    input  logic [47:0] A_DIN,
    input  logic        A_DLY,
    output logic [47:0] A_DOUT,
    input  logic [47:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [7:0]  A_BIST_ADDR,
    input  logic [47:0] A_BIST_DIN,
    input  logic [47:0] A_BIST_BM,
    input  logic [47:0] read_word
);

    logic macro_clk;
    logic read;

    assign macro_clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
    assign read = A_BIST_EN ? (A_BIST_MEN && A_BIST_REN) : (A_MEN && A_REN);

    always_ff @(posedge macro_clk) begin
        if (read) begin
            A_DOUT <= read_word;
        end
    end

endmodule
