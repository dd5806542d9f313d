// Symbol buffer: two halves of two 2048x64 macros each, sample n in lane n[0], bank ^n[12:1], word n[12:2].
// Capture writes one lane of the half it fills, while the FFT bank port and the two sample read ports work
// on the engine half. All macro inputs are registered here, and every read returns three cycles after the
// request.
module fep_symbuf (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        cap_valid,
    input  logic        cap_half,
    input  logic [12:0] cap_addr,
    input  logic [31:0] cap_data,

    input  logic        eng_half,

    input  logic [1:0]  fft_men,
    input  logic [1:0]  fft_wen,
    input  logic [10:0] fft_addr_b0,
    input  logic [10:0] fft_addr_b1,
    input  logic [63:0] fft_wdata_b0,
    input  logic [63:0] fft_wdata_b1,
    input  logic [63:0] fft_bm_b0,
    input  logic [63:0] fft_bm_b1,
    output logic [63:0] fft_rdata_b0,
    output logic [63:0] fft_rdata_b1,

    input  logic        cpe_rd_valid,
    input  logic [12:0] cpe_rd_addr,
    input  logic        out_rd_valid,
    input  logic [12:0] out_rd_addr,
    output logic [31:0] rd_data,

    input  logic        bist_en,
    input  logic [3:0]  bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [10:0] bist_addr,
    input  logic [63:0] bist_din,
    input  logic [63:0] bist_bm,
    output logic [63:0] bist_rdata0,
    output logic [63:0] bist_rdata1,
    output logic [63:0] bist_rdata2,
    output logic [63:0] bist_rdata3
);

    logic        cap_bank;
    logic        sample_valid;
    logic [12:0] sample_addr;
    logic        sample_bank;

    logic [3:0]  macro_men_q;
    logic [3:0]  macro_wen_q;
    logic [3:0]  macro_ren_q;
    logic [10:0] macro_addr_q  [4];
    logic [63:0] macro_din_q   [4];
    logic [63:0] macro_bm_q    [4];
    logic [63:0] macro_rdata   [4];

    logic [2:0]  read_half_q;
    logic [2:0]  read_bank_q;
    logic [2:0]  read_lane_q;
    logic [63:0] sample_word;

    // Address decode
    always_comb begin
        cap_bank = ^cap_addr[12:1];
        sample_valid = cpe_rd_valid | out_rd_valid;
        if (cpe_rd_valid) begin
            sample_addr = cpe_rd_addr;
        end else begin
            sample_addr = out_rd_addr;
        end
        sample_bank = ^sample_addr[12:1];
    end

    // Macro input registers, macro index 2*half + bank
    for (genvar index = 0; index < 4; index++) begin : g_port
        localparam logic HALF = 1'(index / 2);
        localparam logic BANK = 1'(index % 2);

        logic        cap_hit;
        logic        fft_hit;
        logic        sample_hit;
        logic        fft_write;
        logic [10:0] fft_addr;
        logic [63:0] fft_wdata;
        logic [63:0] fft_bm;
        logic        port_gate_en;
        logic        gclk_port;
        logic [10:0] addr_q;
        logic [63:0] din_q;
        logic [63:0] bm_q;

        always_comb begin
            cap_hit = cap_valid & (cap_half == HALF) & (cap_bank == BANK);
            fft_hit = (eng_half == HALF) & fft_men[BANK];
            sample_hit = (eng_half == HALF) & sample_valid & (sample_bank == BANK);
            fft_write = fft_wen[BANK];
            if (BANK) begin
                fft_addr = fft_addr_b1;
                fft_wdata = fft_wdata_b1;
                fft_bm = fft_bm_b1;
            end else begin
                fft_addr = fft_addr_b0;
                fft_wdata = fft_wdata_b0;
                fft_bm = fft_bm_b0;
            end
        end

        // Clock gate of the macro input registers. It opens for any access of this macro's half (bank parity
        // left out to keep the enable short) and for the cycle after one, when the enables fall. Address, data
        // and mask load only then, which the macro cannot see because it reads them only while men is high.
        assign port_gate_en = (cap_valid & (cap_half == HALF))
                            | ((eng_half == HALF) & (fft_men[BANK] | sample_valid))
                            | macro_men_q[index];

        fep_clock_gate u_cg_port (
            .clk       (clk),
            .enable    (port_gate_en),
            .scan_en   (scan_en),
            .gclk      (gclk_port)
        );

        always_ff @(posedge gclk_port or negedge rst_n) begin
            if (!rst_n) begin
                macro_men_q[index] <= 1'b0;
                macro_wen_q[index] <= 1'b0;
                macro_ren_q[index] <= 1'b0;
            end else begin
                macro_men_q[index] <= cap_hit | fft_hit | sample_hit;
                macro_wen_q[index] <= cap_hit | (fft_hit & fft_write);
                macro_ren_q[index] <= sample_hit | (fft_hit & ~fft_write);
            end
        end

        always_ff @(posedge gclk_port) begin
            if (cap_hit) begin
                addr_q <= cap_addr[12:2];
                din_q <= {cap_data, cap_data};
                bm_q <= {{32{cap_addr[0]}}, {32{~cap_addr[0]}}};
            end else if (fft_hit) begin
                addr_q <= fft_addr;
                din_q <= fft_wdata;
                bm_q <= fft_bm;
            end else begin
                addr_q <= sample_addr[12:2];
                din_q <= fft_wdata;
                bm_q <= fft_bm;
            end
        end

        assign macro_addr_q[index] = addr_q;
        assign macro_din_q[index] = din_q;
        assign macro_bm_q[index] = bm_q;
    end

    // Macros
    fep_sram_2048x64 u_sbuf0_lo (
        .clk       (clk),
        .scan_en   (scan_en),
        .men       (macro_men_q[0]),
        .wen       (macro_wen_q[0]),
        .ren       (macro_ren_q[0]),
        .addr      (macro_addr_q[0]),
        .din       (macro_din_q[0]),
        .bm        (macro_bm_q[0]),
        .rdata     (macro_rdata[0]),
        .bist_en   (bist_en),
        .bist_men  (bist_men[0]),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din),
        .bist_bm   (bist_bm)
    );

    fep_sram_2048x64 u_sbuf0_hi (
        .clk       (clk),
        .scan_en   (scan_en),
        .men       (macro_men_q[1]),
        .wen       (macro_wen_q[1]),
        .ren       (macro_ren_q[1]),
        .addr      (macro_addr_q[1]),
        .din       (macro_din_q[1]),
        .bm        (macro_bm_q[1]),
        .rdata     (macro_rdata[1]),
        .bist_en   (bist_en),
        .bist_men  (bist_men[1]),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din),
        .bist_bm   (bist_bm)
    );

    fep_sram_2048x64 u_sbuf1_lo (
        .clk       (clk),
        .scan_en   (scan_en),
        .men       (macro_men_q[2]),
        .wen       (macro_wen_q[2]),
        .ren       (macro_ren_q[2]),
        .addr      (macro_addr_q[2]),
        .din       (macro_din_q[2]),
        .bm        (macro_bm_q[2]),
        .rdata     (macro_rdata[2]),
        .bist_en   (bist_en),
        .bist_men  (bist_men[2]),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din),
        .bist_bm   (bist_bm)
    );

    fep_sram_2048x64 u_sbuf1_hi (
        .clk       (clk),
        .scan_en   (scan_en),
        .men       (macro_men_q[3]),
        .wen       (macro_wen_q[3]),
        .ren       (macro_ren_q[3]),
        .addr      (macro_addr_q[3]),
        .din       (macro_din_q[3]),
        .bm        (macro_bm_q[3]),
        .rdata     (macro_rdata[3]),
        .bist_en   (bist_en),
        .bist_men  (bist_men[3]),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din),
        .bist_bm   (bist_bm)
    );

    assign bist_rdata0 = macro_rdata[0];
    assign bist_rdata1 = macro_rdata[1];
    assign bist_rdata2 = macro_rdata[2];
    assign bist_rdata3 = macro_rdata[3];

    // Read routing follows the request
    always_ff @(posedge clk) begin
        read_half_q <= {read_half_q[1:0], eng_half};
        read_bank_q <= {read_bank_q[1:0], sample_bank};
        read_lane_q <= {read_lane_q[1:0], sample_addr[0]};
    end

    always_comb begin
        if (read_half_q[2]) begin
            fft_rdata_b0 = macro_rdata[2];
            fft_rdata_b1 = macro_rdata[3];
        end else begin
            fft_rdata_b0 = macro_rdata[0];
            fft_rdata_b1 = macro_rdata[1];
        end
        if (read_bank_q[2]) begin
            sample_word = fft_rdata_b1;
        end else begin
            sample_word = fft_rdata_b0;
        end
        if (read_lane_q[2]) begin
            rd_data = sample_word[63:32];
        end else begin
            rd_data = sample_word[31:0];
        end
    end

    // Port rules
    assert property (@(posedge clk) disable iff (!rst_n)
        !(cap_valid && ((fft_men != 2'b00) || sample_valid)) || (cap_half != eng_half));
    assert property (@(posedge clk) disable iff (!rst_n)
        $countones({(fft_men != 2'b00), cpe_rd_valid, out_rd_valid}) <= 1);

endmodule
